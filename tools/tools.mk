# Tool commands for the flow

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIS_THREADS := 8
SYNTHESIS_RUN = SYNTH_THREADS=$(SYNTHESIS_THREADS) $(SYNTHESIS) tools/synth.tcl

# Placement and routing
LAYOUT := laypnr
LAYOUT_THREADS := 8
LAYOUT_RUN = $(LAYOUT) -threads $(LAYOUT_THREADS) -exit

# Versions that enter the stage stamps
TOOL_VERSIONS = $(shell $(SYNTHESIS) --version 2>/dev/null | head -1) $(shell $(LAYOUT) -version 2>/dev/null | head -1)

# Hook that holds the clock trunks to their layers with laypnr's own command for single nets
ROUTE_HOOK := tools/route_hook.tcl
ROUTE_ENV = ROUTE_HOOK=$(ROUTE_HOOK)
