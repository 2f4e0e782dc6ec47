# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit
export FLOW_HOOKS := tools/hooks

TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1)
