# Command lines of the synthesis and layout tools

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# Synthesize one level
# The stage rule gives the level, files, libraries and constraints in the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# Run one layout script in a session of its own
# $(1) is the log, $(2) the script.
PNR = laypnr -exit -no_splash -threads $(THREADS) -log $(1) $(2)

# The layout tool's own commands, as procedures that the ECO scripts call
LAYOUT_TOOL := tools/layout.tcl

# The layout tool's stream command, as a procedure that the GDS stage calls
STREAM_TOOL := tools/stream.tcl
