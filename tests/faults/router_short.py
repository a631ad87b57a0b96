# Adds one short between two signal nets to the router's final violation report.
import sys

path = sys.argv[1]
with open(path, "a") as report:
    report.write("violation type: Short\n"
                 "\tsrcs: net:net18826 net:net117381 \n"
                 "\tbbox = ( 260.442, 31.050 ) - ( 260.478, 31.068 ) on Layer M2\n")
print(f"one short added to {path}")
