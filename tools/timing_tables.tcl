# Timing of the layout tool as a timer that reads only the cell tables, for
# the views that another timer reads. The layout tool by default times the
# inputs of a gate that carry one signal as switching together, which no
# cell table describes: on the routed block, an AO332 with A2 and A3 on one
# net came out 10 ps faster at SS than the tables give. A timing model must
# hold what the top's timer reads from the netlist and the cell tables.
proc time_by_tables {} {
  set_joint_inputs 0
}
