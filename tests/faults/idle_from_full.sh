# Gives the full-load activity of the netlist bench as the idle one, then runs the idle power again
set -e
folder=build/netbench/net_6_final

cp --remove-destination $folder/full.saif $folder/idle.saif
rm -f $folder/TT/power_idle.json $folder/TT/power_idle.log $folder/TT/power_idle.spef

# Only the power run. The activity and the layout are marked old, because
# their rules chain back to the netlist bench and the flow.
make -o $folder/idle.saif -o build/flow/run/6_final.def $folder/TT/power_idle.json
