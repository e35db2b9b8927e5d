# Tool command lines

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# Versions, which every stage's stamp holds
TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version 2>&1 | head -1) $(shell $(LAYOUT_TOOL) -version 2>&1 | head -1)

# Synthesize a level: $(1) top module, $(2) output folder
synthesize = $(SYNTHESIS_TOOL) tools/synthesis.tcl $(1) $(2)
SYNTHESIS_SCRIPT := tools/synthesis.tcl

# Run a layout script
lay_out = $(LAYOUT_TOOL) -exit $(1)

# Commands of the layout tool's own that a level's flow runs after reading its design
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Commands of the layout tool's own that the ECO step runs ahead of its repairs
ECO_HOOKS := tools/eco_hooks.tcl
