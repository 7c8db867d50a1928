# Tool commands of the flow, for the Makefile

THREADS := 8

# Synthesis: OUT_DIR ECHO_TAPS SDC FILE.., with TOP and DEFINES from the environment
SYNTHESIS = gatesyn tools/synth.tcl


# Place and route: runs one Tcl stage of flow/
LAYOUT_TOOL = laypnr -threads $(THREADS) -exit

# Equivalence of the placed netlist with the RTL: NETLIST SYNTH_NETLIST WORK_DIR ECHO_TAPS STAGES FILE..,
# with TOP and DEFINES from the environment
EQUIVALENCE = python3 tools/equivalence.py


TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1); $(shell laypnr -version 2>&1 | head -1); $(shell eqcheck --version 2>&1 | head -1)
