# Commands of the four tools and the open viewer. The rest of the build names
# only these variables.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# synthesis: gatesyn runs tools/synth.tcl; arguments TOP OUT_DIR SDC [BLOCK ...]
SYNTHESIZE = gatesyn tools/synth.tcl

# floorplan to GDS and views: laypnr runs one OpenROAD Tcl script and exits;
# the stage scripts take the procedures that use its own commands from
# tools/layout.tcl
LAYOUT = FLOW_TOOL_PROCS=tools/layout.tcl laypnr -exit

# pictures: laypnr draws none, so OpenROAD's viewer renders the DEF off screen
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# the metal ECO stage: the same router with the procedures of tools/eco.tcl
ECO_LAYOUT = FLOW_TOOL_PROCS=tools/eco.tcl laypnr -exit
