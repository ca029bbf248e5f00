# Tool commands

THREADS := 6

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_EFFORT := medium
SYNTH_LEAK_PRICE := 0.04
SYNTH_DONT_USE := DFFHQx4* DFFLQ* DHLx* DLLx* SDF* *xp33*

# Ports of a Verilog model as JSON, elaborated, as the views check calls it with --top TOP -o FILE SOURCES
VERILOG_PORTS = gatesyn ports --elaborate --threads $(THREADS)

# Simulation of a layout netlist, as the scan shift test calls it with -f LIST --top TOP
NETLIST_SIMULATOR = poppy sim -nospecify --threads $(THREADS)

# Placement and routing, with the router's own commands in the hooks
LAYOUT = laypnr -threads $(THREADS) -no_init -no_splash -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Equivalence with the RTL
CHECK_EQUIVALENCE = python3 tools/equiv.py --threads $(THREADS) --wall 900
EQUIVALENCE_SCRIPT := tools/equiv.py
