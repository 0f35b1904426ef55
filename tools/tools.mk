# Tool commands

# Synthesis reads its settings from the environment (see tools/synth.tcl)
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route takes OpenROAD's command line and Tcl
PNR = laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit

# Equivalence of a netlist with the RTL, from a job file
EQUIVALENCE = eqcheck --config
