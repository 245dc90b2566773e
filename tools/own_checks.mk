# simulator runs of the project's own checks, in four states
OWN_SIMULATOR ?= poppy

# netlists start from X and run without their cells' timing
own_netlist_sim = $(OWN_SIMULATOR) sim -f $(1) --top $(2) -nospecify --timescale 1ps/1ps --threads 4 > $(3) 2>&1

# RTL runs; $(4) lists macros to define
own_rtl_sim = $(OWN_SIMULATOR) sim -f $(1) $(foreach macro,$(4),+define+$(macro)) --top $(2) --seed 1 --timescale 1ps/1ps > $(3) 2>&1
