# SCAN SHIFT SIMULATION
# The chains are read from the layout netlists, checked against the chain
# reports of the stitch, and shifted from X with every clock on one source.
# SCAN_STAGE=3_place takes the placed netlists.
SCAN := build/scan
SCAN_STAGE ?= 6_final
CHANNEL_SCAN_NETLIST ?= $(CR)/$(SCAN_STAGE).v
TOP_SCAN_NETLIST ?= $(TR)/$(SCAN_STAGE).v
CHANNEL_SCAN_REPORT ?= $(CB)/reports/asap7/dlc_channel/base/scan_chains.rpt
TOP_SCAN_REPORT ?= $(TB)/reports/asap7/dlc_top/base/scan_chains.rpt
SCAN_KIT_MODELS := $(PLATFORM)/verilog/stdcell
SCAN_SCRIPTS := tests/scan/netlist.py tests/scan/scan_chains.py tests/scan/swap_si.py
SCAN_BENCH := tests/scan/scan_tb.sv
SCAN_MUTANT_CHAIN := 3
SCAN_TOP_MUTANT_CHAIN := 42

.PHONY: scan-sim scan-sim-channel scan-sim-top reset-check
scan-sim: scan-sim-channel scan-sim-top
scan-sim-channel: $(SCAN)/channel/passed
scan-sim-top: $(SCAN)/top/passed

# $(call scan_chains,NETLISTS,TOP,REPORTS,CLOCKS) reads and checks the chains
scan_chains = $(PYTHON) tests/scan/scan_chains.py $(1) --top $(2) \
	--cells $(SCAN)/cells.v $(KIT_MODELS)/fakeram_256x128.v $(addprefix --report ,$(3)) --clocks "$(4)"

# CELL MODELS
$(SCAN)/cells.sha: FORCE
	$(call stamp,$(sort $(wildcard $(SCAN_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)) \
		$(SCAN_KIT_MODELS)/empty.v tests/scan/cell_models.py,)

$(SCAN)/cells.v: $(SCAN)/cells.sha
	$(PYTHON) tests/scan/cell_models.py $(SCAN_KIT_MODELS) $@

# PARTITION
# The bad input is a copy of the netlist in which two neighbouring flops of
# one chain have their SI swapped. Reading its chains must fail, and so must
# the shift against the chain table of the good netlist.
$(SCAN)/channel/inputs.sha: $(CHANNEL_SCAN_NETLIST) $(SCAN)/cells.v $(KIT_MODELS)/fakeram_256x128.v FORCE
	$(call stamp,$(CHANNEL_SCAN_NETLIST) $(CHANNEL_SCAN_REPORT) $(SCAN)/cells.v $(SCAN_SCRIPTS) \
		$(SCAN_BENCH) tools/sim_netlist.mk tests/tests.mk,$(SIM_VERSION) $(CHANNEL_CLOCKS))

$(SCAN)/channel/passed: $(SCAN)/channel/inputs.sha
	rm -rf $(@D)/mutant && mkdir -p $(@D)/mutant
	$(call scan_chains,$(CHANNEL_SCAN_NETLIST),dlc_channel,dlc_channel=$(CHANNEL_SCAN_REPORT),$(CHANNEL_CLOCKS)) \
		--table $(@D)/chains.txt --wrapper $(@D)/scan_dut.sv | tee $(@D)/chains.log
	$(call scan_sim,$(SCAN)/cells.v $(CHANNEL_SCAN_NETLIST) $(@D)/scan_dut.sv $(SCAN_BENCH),+chains=$(@D)/chains.txt) \
		> $(@D)/sim.log 2>&1 || true
	sed -n '/^shift:/p; /^chain length/,$$p' $(@D)/sim.log
	grep -qx 'SCAN PASS' $(@D)/sim.log
	$(PYTHON) tests/scan/swap_si.py $(CHANNEL_SCAN_NETLIST) $(@D)/mutant/dlc_channel.v --top dlc_channel \
		--cells $(SCAN)/cells.v --chain $(SCAN_MUTANT_CHAIN)
	! $(call scan_chains,$(@D)/mutant/dlc_channel.v,dlc_channel,dlc_channel=$(CHANNEL_SCAN_REPORT),$(CHANNEL_CLOCKS)) \
		> $(@D)/mutant/chains.log
	grep 'ERROR' $(@D)/mutant/chains.log
	grep -q 'scan flops on no chain' $(@D)/mutant/chains.log
	$(call scan_sim,$(SCAN)/cells.v $(@D)/mutant/dlc_channel.v $(@D)/scan_dut.sv $(SCAN_BENCH),+chains=$(@D)/chains.txt) \
		> $(@D)/mutant/sim.log 2>&1 || true
	grep -E '^ +$(SCAN_MUTANT_CHAIN) .* FAIL$$' $(@D)/mutant/sim.log
	grep -qx 'SCAN FAIL' $(@D)/mutant/sim.log
	touch $@

# TOP
# The top runs with the partition's netlist in its four instances. Its bad
# input is a swap in one of the top's own chains, which the chain reading
# must find.
$(SCAN)/top/inputs.sha: $(TOP_SCAN_NETLIST) $(CHANNEL_SCAN_NETLIST) $(SCAN)/cells.v \
		$(KIT_MODELS)/fakeram_256x128.v FORCE
	$(call stamp,$(TOP_SCAN_NETLIST) $(CHANNEL_SCAN_NETLIST) $(TOP_SCAN_REPORT) $(CHANNEL_SCAN_REPORT) \
		$(SCAN)/cells.v $(KIT_MODELS)/fakeram_256x128.v $(SCAN_SCRIPTS) $(SCAN_BENCH) \
		tools/sim_netlist.mk tests/tests.mk,$(SIM_VERSION) $(TOP_CLOCKS))

$(SCAN)/top/passed: $(SCAN)/top/inputs.sha
	rm -rf $(@D)/mutant && mkdir -p $(@D)/mutant
	$(call scan_chains,$(TOP_SCAN_NETLIST) $(CHANNEL_SCAN_NETLIST),dlc_top,dlc_top=$(TOP_SCAN_REPORT) \
		dlc_channel=$(CHANNEL_SCAN_REPORT),$(TOP_CLOCKS)) \
		--table $(@D)/chains.txt --wrapper $(@D)/scan_dut.sv | tee $(@D)/chains.log
	$(call scan_sim,$(SCAN)/cells.v $(KIT_MODELS)/fakeram_256x128.v $(CHANNEL_SCAN_NETLIST) $(TOP_SCAN_NETLIST) \
		$(@D)/scan_dut.sv $(SCAN_BENCH),+chains=$(@D)/chains.txt) > $(@D)/sim.log 2>&1 || true
	sed -n '/^shift:/p; /^chain length/,$$p' $(@D)/sim.log
	grep -qx 'SCAN PASS' $(@D)/sim.log
	$(PYTHON) tests/scan/swap_si.py $(TOP_SCAN_NETLIST) $(@D)/mutant/dlc_top.v --with $(CHANNEL_SCAN_NETLIST) \
		--top dlc_top --cells $(SCAN)/cells.v $(KIT_MODELS)/fakeram_256x128.v --chain $(SCAN_TOP_MUTANT_CHAIN)
	! $(call scan_chains,$(@D)/mutant/dlc_top.v $(CHANNEL_SCAN_NETLIST),dlc_top,dlc_top=$(TOP_SCAN_REPORT) \
		dlc_channel=$(CHANNEL_SCAN_REPORT),$(TOP_CLOCKS)) > $(@D)/mutant/chains.log
	grep 'ERROR' $(@D)/mutant/chains.log
	grep -q 'scan flops on no chain' $(@D)/mutant/chains.log
	touch $@

# RESET CHECK
# The top's RTL from X, with idle inputs and every clock running. Each reset
# is held for the interface's shortest time and released. Outputs are sorted
# by tests/reset/ports.txt into those that must be known and data that may
# be X while their valid is low. The bad input is a copy of dlc_port in which
# the response skid register's valid has no reset.
RESET := build/reset
RESET_TOP_FILE := $(filter %/dlc_top.sv,$(TOP_FILES))
RESET_MUTANT_FILE := rtl/dlc_port.sv
RESET_MUTANT_LINE := ^ *out_valid *<= 1'b0;$$
RESET_SCRIPTS := tests/reset/reset_ports.py tests/reset/ports.txt tests/reset/reset_tb.sv

reset-check: $(RESET)/passed

$(RESET)/inputs.sha: $(KIT_MODELS)/fakeram_256x128.v FORCE
	$(call stamp,$(BENCH_MODELS) $(TOP_FILES) $(RESET_SCRIPTS) tools/sim_netlist.mk tests/tests.mk,$(SIM_VERSION))

$(RESET)/passed: $(RESET)/inputs.sha
	rm -rf $(@D)/mutant && mkdir -p $(@D)/mutant
	$(PYTHON) tests/reset/reset_ports.py $(RESET_TOP_FILE) dlc_top tests/reset/ports.txt $(@D)/reset_ports.svh
	$(call reset_sim,$(BENCH_MODELS) $(TOP_FILES) tests/reset/reset_tb.sv,$(@D),) > $(@D)/run.log 2>&1 || true
	grep -v 'warning' $(@D)/run.log
	grep -qx 'RESET PASS' $(@D)/run.log
	test "$$(grep -c "$(RESET_MUTANT_LINE)" $(RESET_MUTANT_FILE))" = 1
	grep -v "$(RESET_MUTANT_LINE)" $(RESET_MUTANT_FILE) > $(@D)/mutant/$(notdir $(RESET_MUTANT_FILE))
	$(call reset_sim,$(BENCH_MODELS) $(patsubst $(RESET_MUTANT_FILE),$(@D)/mutant/$(notdir $(RESET_MUTANT_FILE)),$(TOP_FILES)) \
		tests/reset/reset_tb.sv,$(@D),) > $(@D)/mutant/run.log 2>&1 || true
	grep -q '^sch0_rsp_valid ' $(@D)/mutant/run.log
	grep -qx 'RESET FAIL' $(@D)/mutant/run.log
	@echo "bad input: $$(grep -c '^sch[0-3]_rsp_valid ' $(@D)/mutant/run.log) of 4 response valids X after reset without the reset of out_valid"
	touch $@
