# power by phase of the workload run: the netlists run in poppy, and laypnr reads each window
# of the dump at the typical corner
POWER_SIMULATOR ?= poppy
POWER_THREADS ?= 4
POWER_TOOL = laypnr -no_splash -threads $(POWER_THREADS) -exit

# $(1) file list, $(2) plusargs, $(3) log; netlists start from X and run without their cells' timing
power_netlist_sim = $(POWER_SIMULATOR) sim -f $(1) --top tex_cache_tb -nospecify --timescale 1ps/1ps --threads $(POWER_THREADS) \
	--seed 1 $(2) > $(3) 2>&1
power_rtl_sim = $(POWER_SIMULATOR) sim -f $(1) --top tex_cache_tb --timescale 1ps/1ps --threads $(POWER_THREADS) \
	--seed 1 $(2) > $(3) 2>&1
