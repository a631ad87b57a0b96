# TOOLS
# Synthesis, layout, simulation and equivalence for the rules of the Makefile.
SYNTHESIS := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Four-state simulation of a file list: $(1) files, $(2) top, $(3) seed
FOUR_STATE_RUN = poppy sim --threads 2 --build-threads 2 -f $(1) --top $(2) --seed $(3)
