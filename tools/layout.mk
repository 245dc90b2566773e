# floorplan, power grid, placement, clock tree, routing and views run in laypnr, which takes
# OpenROAD's Tcl; the top's routing runs on twice the threads
LAYOUT_THREADS ?= 4
LAYOUT_TOOL = laypnr -no_splash -threads $(LAYOUT_THREADS) -exit
LAYOUT_TOOL_WIDE = laypnr -no_splash -threads 8 -exit

# the tool's own settings, which every layout stage sources after it reads its database
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
