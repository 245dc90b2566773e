# floorplan, power grid and placement run in laypnr, which takes OpenROAD's Tcl
LAYOUT_THREADS ?= 4
LAYOUT_TOOL = laypnr -no_splash -threads $(LAYOUT_THREADS) -exit
