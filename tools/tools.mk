# Tool commands of the flow

# Synthesis
SYNTHESIZE   = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium

# Place and route, with OpenROAD's Tcl
LAYOUT       = laypnr -exit

# Pictures
VIEW         = env QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -exit

# Tool-specific steps that the flow's scripts call by name
HOOKS        = tools/hooks

# Version lines for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; openroad -version
