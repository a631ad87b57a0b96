# Damages a netlist: the cell that drives the cdef_ready pin takes the cdef_valid port on its first input.
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: cdef_ready_from_valid.py NETLIST OUTPUT")

with open(sys.argv[1]) as handle:
    text = handle.read()

# DRIVER
# The instance whose output pin (Y, Q or QN) is on the port.
statement = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
drivers = [match for match in statement.finditer(text)
           if re.search(r"\.(Y|Q|QN)\(\s*cdef_ready\s*\)", match.group(2))]
if len(drivers) != 1:
    sys.exit(f"cdef_ready_from_valid: {len(drivers)} drivers of cdef_ready")
driver = drivers[0]

# FIRST INPUT
pins = list(re.finditer(r"\.(\w+)\(([^()]*)\)", driver.group(2)))
inputs = [pin for pin in pins if pin.group(1) not in ("Y", "Q", "QN")]
if not inputs:
    sys.exit("cdef_ready_from_valid: the driver has no input")
first = inputs[0]
start = driver.start(2) + first.start(2)
end = driver.start(2) + first.end(2)
text = text[:start] + "cdef_valid" + text[end:]
print(f"cdef_ready_from_valid: {driver.group(1)}.{first.group(1)} taken off {first.group(2).strip()} and put on cdef_valid")

with open(sys.argv[2], "w") as handle:
    handle.write(text)
