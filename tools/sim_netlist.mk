# SCAN AND RESET SIMULATION
# Kept apart from tools.mk, whose content stamps synthesis and lint. Both runs
# are four-state and take three threads, whatever THREADS says.
SIM_THREADS := 3

# $(call scan_sim,FILES,PLUSARGS) shifts the chains of a layout netlist with
# the testbench scan_tb. The netlist runs without delays, so the specify
# blocks of the cell models are left out.
scan_sim = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify \
	--top scan_tb $(1) $(2)

# $(call reset_sim,FILES,INCLUDE_FOLDERS,PLUSARGS) runs the testbench reset_tb
# on the RTL, every register starting at X.
reset_sim = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--top reset_tb $(addprefix -I,$(2)) $(1) $(3)
