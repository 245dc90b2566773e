# flat timing across the hierarchy runs in laypnr, which takes OpenROAD's Tcl
FLAT_TIMING_THREADS ?= 4
FLAT_TIMING_TOOL = laypnr -no_splash -threads $(FLAT_TIMING_THREADS) -exit
