# How each stage's tool is called

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis: gatesyn runs tools/synth.tcl with the netlist, the SDC and the
# RTL sources as words.
SYNTHESIS = gatesyn tools/synth.tcl

# Layout stages: laypnr runs one flow script and exits.
LAYOUT = laypnr -exit

# GDS merge: KLayout runs flow/gds.py in batch mode.
GDS_MERGE = klayout -zz -r

TOOL_FILES = tools/tools.mk tools/synth.tcl
