# LAYOUT
LAYOUT_THREADS ?= 4
LAYOUT_FLOW := $(abspath flow)
LAYOUT_BUILD ?= build
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_CELL_LEFS := $(foreach vt,L R SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_SRAM := fakeram_256x128
OPENROAD ?= openroad

CHANNEL_NETLIST ?= build/dlc_channel/synth/dlc_channel.v
CHANNEL_SDC ?= constraints/dlc_channel.sdc
TOP_NETLIST ?= build/dlc_top/synth/dlc_top.v
TOP_SDC ?= constraints/dlc_top.sdc

CB := $(abspath $(LAYOUT_BUILD))/dlc_channel
TB := $(abspath $(LAYOUT_BUILD))/dlc_top
CR := $(CB)/results/asap7/dlc_channel/base
TR := $(TB)/results/asap7/dlc_top/base
ABSTRACT := $(CB)/views

# $(call layout_orfs,LEVEL,SDC) runs stages of the stock flow for one level.
# The stock flow's do- targets have no order among themselves, so that make
# is told to run them one at a time, in the order given, whatever -j the
# caller has.
layout_orfs = $(MAKE) --no-print-directory --eval=.NOTPARALLEL: -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_FLOW)/$(1)/config.mk WORK_HOME=$(abspath $(LAYOUT_BUILD))/$(1) \
	FLOW_DIR=$(LAYOUT_FLOW) LAYOUT_DIR=$(abspath $(LAYOUT_BUILD))/$(1)/floorplan \
	LAYOUT_SDC=$(abspath $(2)) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	LAYOUT_ABSTRACT=$(ABSTRACT) LAYOUT_SRAM=$(LAYOUT_SRAM) LAYOUT_TREE_HOOK=$(PNR_TREE_HOOK) \
	OPENROAD_EXE=$(PNR) PYTHON_EXE=$(PYTHON)

layout_def = $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_FLOW)/write_def.tcl

FLOORPLAN_STEPS := do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
PLACE_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: layout layout-channel layout-top layout-abstract layout-pictures layout-check \
	layout-report layout-clean layout-force layout-channel-floorplan layout-top-floorplan

layout: layout-channel-final layout-top-final layout-pictures layout-report
layout-channel-floorplan: $(CB)/floorplan.done
layout-channel: $(CB)/place.done
layout-abstract: $(ABSTRACT)/abstract.done
layout-top-floorplan: $(TB)/floorplan.done
layout-top: $(TB)/place.done

# A stage's stamp holds a hash of its inputs and is rewritten only when that
# hash changes, so a stage is redone for new content and never for a new date.
layout-force:

# CHANNEL FLOORPLAN
# The constraints are sourced where they lie, since they source their
# neighbours.
$(CB)/floorplan.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ $(CHANNEL_NETLIST) $(wildcard $(basename $(CHANNEL_SDC))*.sdc) \
		flow/dlc_channel/config.mk:COMMON flow/dlc_channel/config.mk:FLOORPLAN flow/floorplan.py \
		flow/floorplan_util.tcl flow/channel_floorplan.tcl flow/scan_swap.tcl flow/pdn_channel.tcl \
		flow/pdn_check.tcl

$(CB)/floorplan.done: $(CB)/floorplan.stamp $(CHANNEL_NETLIST)
	$(PYTHON) flow/floorplan.py channel --config flow/dlc_channel/config.mk \
		--netlist $(CHANNEL_NETLIST) --top dlc_channel --lef $(LAYOUT_CELL_LEFS) --out $(CB)/floorplan
	mkdir -p $(CR)
	cp $(CHANNEL_NETLIST) $(CR)/1_2_yosys.v
	echo "source $(abspath $(CHANNEL_SDC))" > $(CR)/1_2_yosys.sdc
	$(call layout_orfs,dlc_channel,$(CHANNEL_SDC)) $(FLOORPLAN_STEPS)
	ODB_FILE=$(CR)/2_floorplan.odb DEF_FILE=$(CR)/2_floorplan.def $(layout_def)
	touch $@

# CHANNEL PLACE
$(CB)/place.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/dlc_channel/config.mk:PLACE flow/scan_stitch.tcl flow/place_repair.tcl

$(CB)/place.done: $(CB)/place.stamp $(CB)/floorplan.done
	$(call layout_orfs,dlc_channel,$(CHANNEL_SDC)) $(PLACE_STEPS)
	ODB_FILE=$(CR)/3_place.odb DEF_FILE=$(CR)/3_place.def $(layout_def)
	touch $@

# CHANNEL CLOCK TREE, ROUTING AND FINISH
# From the tree on, both corners are loaded (LAYOUT_CORNERS).
layout_orfs_corners = $(call layout_orfs,$(1),$(2)) LAYOUT_CORNERS="WC BC"

CTS_STEPS := do-4_1_cts do-4_cts
GRT_STEPS := do-5_1_grt
ROUTE_STEPS := do-5_3_fillcell do-5_route do-5_route.sdc

# The corners come from the level's settings, so that a change reroutes.
eco_corners = $(shell sed -n 's/^export ECO_CORNERS = //p' $(LAYOUT_FLOW)/$(1)/config.mk)

# $(call route_eco,LEVEL,SDC) mends hold on the routed database, one corner
# in each session, and reroutes the nets it touched. The written constraints
# name the slow library in set_driving_cell, so the sessions read a copy
# without it.
route_eco = sed 's/-library [^ ]* //' $(abspath $(LAYOUT_BUILD))/$(1)/results/asap7/$(1)/base/5_1_grt.sdc \
		> $(abspath $(LAYOUT_BUILD))/$(1)/results/asap7/$(1)/base/5_2_route_eco.sdc && \
	for corner in $(call eco_corners,$(1)); do \
		$(call layout_orfs,$(1),$(2)) run RUN_SCRIPT=$(LAYOUT_FLOW)/eco_hold.tcl \
			RUN_LOG_NAME_STEM=5_2_eco_hold_$$corner CORNER=$$corner || exit 1; \
	done
FINISH_STEPS := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(CB)/cts.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/dlc_channel/config.mk:CTS flow/post_cts.tcl flow/scan_reorder.tcl \
		flow/layer_rc.tcl flow/clock_plan.tcl $(PNR_TREE_HOOK)

$(CB)/cts.done: $(CB)/cts.stamp $(CB)/place.done
	$(call layout_orfs_corners,dlc_channel,$(CHANNEL_SDC)) $(CTS_STEPS)
	ODB_FILE=$(CR)/4_cts.odb DEF_FILE=$(CR)/4_cts.def $(layout_def)
	touch $@

$(CB)/grt.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/dlc_channel/config.mk:GLOBAL_ROUTE flow/pre_grt.tcl

$(CB)/grt.done: $(CB)/grt.stamp $(CB)/cts.done
	$(call layout_orfs_corners,dlc_channel,$(CHANNEL_SDC)) $(GRT_STEPS)
	touch $@

$(CB)/route.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/dlc_channel/config.mk:DETAILED_ROUTE flow/eco_hold.tcl

$(CB)/route.done: $(CB)/route.stamp $(CB)/grt.done
	$(call layout_orfs_corners,dlc_channel,$(CHANNEL_SDC)) do-5_2_route
	$(call route_eco,dlc_channel,$(CHANNEL_SDC))
	$(call layout_orfs_corners,dlc_channel,$(CHANNEL_SDC)) $(ROUTE_STEPS)
	touch $@

$(CB)/final.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/dlc_channel/config.mk:FINISH

$(CB)/final.done: $(CB)/final.stamp $(CB)/route.done
	$(call layout_orfs_corners,dlc_channel,$(CHANNEL_SDC)) $(FINISH_STEPS)
	cp $(CR)/6_final.def $(CB)/final.def
	cp $(CR)/6_final.gds $(CB)/final.gds
	touch $@

.PHONY: layout-channel-cts layout-channel-grt layout-channel-route layout-channel-final
layout-channel-cts: $(CB)/cts.done
layout-channel-grt: $(CB)/grt.done
layout-channel-route: $(CB)/route.done
layout-channel-final: $(CB)/final.done

# CHANNEL ABSTRACT
# The timing view is written from the SDC without its set_driving_cell lines,
# which would count the clock port's driver into every arc.
$(ABSTRACT)/abstract.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/abstract.tcl flow/layout.mk

ABSTRACT_STAGE := 6_final

$(ABSTRACT)/abstract.done: $(ABSTRACT)/abstract.stamp $(CB)/final.done
	mkdir -p $(ABSTRACT)
	grep -v '^ *set_driving_cell' $(CR)/$(ABSTRACT_STAGE).sdc > $(CR)/$(ABSTRACT_STAGE)_abstract.sdc
	for view in slow:WC typical:TC fast:BC; do \
		$(call layout_orfs,dlc_channel,$(CHANNEL_SDC)) run RUN_SCRIPT=$(LAYOUT_FLOW)/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$${view%:*} ABSTRACT_DIR=$(ABSTRACT) ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
			ABSTRACT_VIEW=$${view%:*} CORNER=$${view#*:} || exit 1; \
	done
	touch $@

# TOP FLOORPLAN
$(TB)/floorplan.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ $(TOP_NETLIST) $(wildcard $(basename $(TOP_SDC))*.sdc) \
		flow/dlc_top/config.mk:COMMON flow/dlc_top/config.mk:FLOORPLAN flow/floorplan.py \
		flow/floorplan_util.tcl flow/top_floorplan.tcl flow/scan_swap.tcl flow/pdn_top.tcl \
		flow/pdn_check.tcl

$(TB)/floorplan.done: $(TB)/floorplan.stamp $(ABSTRACT)/abstract.done $(TOP_NETLIST)
	$(PYTHON) flow/floorplan.py top --config flow/dlc_top/config.mk \
		--netlist $(TOP_NETLIST) --top dlc_top --out $(TB)/floorplan \
		--lef $(LAYOUT_CELL_LEFS) $(ABSTRACT)/dlc_channel.lef $(LAYOUT_PLATFORM)/lef/$(LAYOUT_SRAM).lef
	mkdir -p $(TR)
	cp $(TOP_NETLIST) $(TR)/1_2_yosys.v
	echo "source $(abspath $(TOP_SDC))" > $(TR)/1_2_yosys.sdc
	$(call layout_orfs,dlc_top,$(TOP_SDC)) $(FLOORPLAN_STEPS)
	ODB_FILE=$(TR)/2_floorplan.odb DEF_FILE=$(TR)/2_floorplan.def $(layout_def)
	touch $@

# TOP PLACE
$(TB)/place.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/dlc_top/config.mk:PLACE flow/scan_stitch.tcl flow/place_repair.tcl

$(TB)/place.done: $(TB)/place.stamp $(TB)/floorplan.done
	$(call layout_orfs,dlc_top,$(TOP_SDC)) $(PLACE_STEPS)
	ODB_FILE=$(TR)/3_place.odb DEF_FILE=$(TR)/3_place.def $(layout_def)
	touch $@

# TOP CLOCK TREE, ROUTING AND FINISH
$(TB)/cts.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/dlc_top/config.mk:CTS flow/post_cts.tcl flow/scan_reorder.tcl \
		flow/layer_rc.tcl flow/clock_plan.tcl

$(TB)/cts.done: $(TB)/cts.stamp $(TB)/place.done
	$(call layout_orfs_corners,dlc_top,$(TOP_SDC)) $(CTS_STEPS)
	ODB_FILE=$(TR)/4_cts.odb DEF_FILE=$(TR)/4_cts.def $(layout_def)
	touch $@

$(TB)/grt.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/dlc_top/config.mk:GLOBAL_ROUTE flow/pre_grt.tcl

$(TB)/grt.done: $(TB)/grt.stamp $(TB)/cts.done
	$(call layout_orfs_corners,dlc_top,$(TOP_SDC)) $(GRT_STEPS)
	touch $@

$(TB)/route.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/dlc_top/config.mk:DETAILED_ROUTE flow/eco_hold.tcl

$(TB)/route.done: $(TB)/route.stamp $(TB)/grt.done
	$(call layout_orfs_corners,dlc_top,$(TOP_SDC)) do-5_2_route
	$(call route_eco,dlc_top,$(TOP_SDC))
	$(call layout_orfs_corners,dlc_top,$(TOP_SDC)) $(ROUTE_STEPS)
	touch $@

$(TB)/final.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/dlc_top/config.mk:FINISH

$(TB)/final.done: $(TB)/final.stamp $(TB)/route.done
	$(call layout_orfs_corners,dlc_top,$(TOP_SDC)) LAYOUT_PARTITION_GDS=$(CB)/final.gds $(FINISH_STEPS)
	cp $(TR)/6_final.def $(TB)/final.def
	cp $(TR)/6_final.gds $(TB)/final.gds
	touch $@

.PHONY: layout-top-cts layout-top-grt layout-top-route layout-top-final
layout-top-cts: $(TB)/cts.done
layout-top-grt: $(TB)/grt.done
layout-top-route: $(TB)/route.done
layout-top-final: $(TB)/final.done

# REPORTS
$(CB)/report.stamp $(TB)/report.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/report_place.tcl

$(CB)/place_report.txt: $(CB)/place.done $(CB)/report.stamp
	$(call layout_orfs,dlc_channel,$(CHANNEL_SDC)) run RUN_SCRIPT=$(LAYOUT_FLOW)/report_place.tcl \
		RUN_LOG_NAME_STEM=place_report REPORT_FILE=$@

$(TB)/place_report.txt: $(TB)/place.done $(TB)/report.stamp
	$(call layout_orfs,dlc_top,$(TOP_SDC)) run RUN_SCRIPT=$(LAYOUT_FLOW)/report_place.tcl \
		RUN_LOG_NAME_STEM=place_report REPORT_FILE=$@

layout-report: $(CB)/place_report.txt $(TB)/place_report.txt

# PICTURES
$(CB)/picture.stamp $(TB)/picture.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/picture.tcl

$(CB)/dlc_channel_place.png: $(CB)/place.done $(CB)/picture.stamp
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(CR)/3_place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.1 \
		LEF_FILES="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS)" \
		$(OPENROAD) -no_init -exit $(LAYOUT_FLOW)/picture.tcl

$(TB)/dlc_top_place.png: $(TB)/place.done $(TB)/picture.stamp
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TR)/3_place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 \
		LEF_FILES="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) \
		$(ABSTRACT)/dlc_channel.lef $(LAYOUT_PLATFORM)/lef/$(LAYOUT_SRAM).lef" \
		$(OPENROAD) -no_init -exit $(LAYOUT_FLOW)/picture.tcl

$(CB)/dlc_channel_final.png: $(CB)/final.done $(CB)/picture.stamp
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(CR)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.1 \
		LEF_FILES="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS)" \
		$(OPENROAD) -no_init -exit $(LAYOUT_FLOW)/picture.tcl

$(TB)/dlc_top_final.png: $(TB)/final.done $(TB)/picture.stamp
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TR)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 \
		LEF_FILES="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) \
		$(ABSTRACT)/dlc_channel.lef $(LAYOUT_PLATFORM)/lef/$(LAYOUT_SRAM).lef" \
		$(OPENROAD) -no_init -exit $(LAYOUT_FLOW)/picture.tcl

# Drawing every wire of the routed top takes about 18 minutes, so the final
# pictures stay out of CI.
layout-pictures: $(CB)/dlc_channel_place.png $(TB)/dlc_top_place.png

.PHONY: layout-pictures-final
layout-pictures-final: $(CB)/dlc_channel_final.png $(TB)/dlc_top_final.png

# CHECKS
# The check must also fail on the placed channel with one PHY pin moved
# north, so that a check which has stopped looking is seen. Its output stays
# in a log, since its closing line would read as a failed test.
layout-check: $(CB)/place.done $(TB)/place.done
	$(PYTHON) flow/check_layout.py --level dlc_channel --config flow/dlc_channel/config.mk \
		--def $(CR)/3_place.def --floorplan $(CB)/floorplan/floorplan.json \
		--limits signoff/dlc_channel.limits.toml --lef $(LAYOUT_CELL_LEFS) --write-chains $(CB)/chain_lengths.txt
	$(PYTHON) flow/check_layout.py --level dlc_top --config flow/dlc_top/config.mk \
		--def $(TR)/3_place.def --floorplan $(TB)/floorplan/floorplan.json \
		--limits signoff/dlc_top.limits.toml --lef $(LAYOUT_CELL_LEFS) \
		$(ABSTRACT)/dlc_channel.lef $(LAYOUT_PLATFORM)/lef/$(LAYOUT_SRAM).lef \
		--longest-chain-of $(CB)/chain_lengths.txt
	echo 2000 > $(TB)/chain_lengths_short.txt
	! $(PYTHON) flow/check_layout.py --level dlc_top --config flow/dlc_top/config.mk \
		--def $(TR)/3_place.def --floorplan $(TB)/floorplan/floorplan.json \
		--limits signoff/dlc_top.limits.toml --lef $(LAYOUT_CELL_LEFS) \
		$(ABSTRACT)/dlc_channel.lef $(LAYOUT_PLATFORM)/lef/$(LAYOUT_SRAM).lef \
		--longest-chain-of $(TB)/chain_lengths_short.txt > $(TB)/check_long_chain.log
	grep -q "more than the partition's longest (2000)" $(TB)/check_long_chain.log
	! $(PYTHON) flow/check_layout.py --level dlc_channel --config flow/dlc_channel/config.mk \
		--def $(CR)/3_place.def --floorplan $(CB)/floorplan/floorplan.json \
		--limits signoff/dlc_channel.limits.toml --lef $(LAYOUT_CELL_LEFS) --move-pin 'phy_tx_data[0]' \
		> $(CB)/check_moved_pin.log
	grep -q 'phy_tx_data\[0\] on the north edge' $(CB)/check_moved_pin.log

layout-clean:
	rm -rf $(CB)/results $(CB)/logs $(CB)/reports $(CB)/objects $(CB)/floorplan $(ABSTRACT) \
		$(TB)/results $(TB)/logs $(TB)/reports $(TB)/objects $(TB)/floorplan \
		$(CB)/*.done $(CB)/*.stamp $(TB)/*.done $(TB)/*.stamp

# STAGE TIMING
# Slack by clock and the worst paths of one stage at one corner, each corner
# in a session of its own. The written constraints name the slow library in
# set_driving_cell, so the report reads a copy without that library's name.
# The written constraints are functional. MODE=shift reads the shift mode's
# file instead, with the port budgets on the tree.
# make layout-timing LEVEL=dlc_top STAGE=4_cts CORNER=BC [MODE=shift] for any stage.
LEVEL ?= dlc_channel
STAGE ?= 6_final
CORNER ?= WC
MODE ?= func

# $(call stage_sdc,LEVEL,STAGE,MODE) writes the constraints that a report reads
stage_sdc = $(if $(filter shift,$(3)), \
	printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath constraints/$(1)_shift.sdc), \
	sed 's/-library [^ ]* //' $(abspath $(LAYOUT_BUILD))/$(1)/results/asap7/$(1)/base/$(2).sdc) \
	> $(abspath $(LAYOUT_BUILD))/$(1)/results/asap7/$(1)/base/$(2)_report.sdc

# $(call stage_timing,LEVEL,STAGE,CORNER,REPORT[,MODE])
stage_timing = $(call stage_sdc,$(1),$(2),$(5)) && \
	$(call layout_orfs,$(1),constraints/$(1).sdc) run RUN_SCRIPT=$(LAYOUT_FLOW)/report_stage.tcl \
		RUN_LOG_NAME_STEM=timing_$(2)_$(3) REPORT_STAGE=$(2) CORNER=$(3) REPORT_FILE=$(4) > /dev/null

timing_report = $(abspath $(LAYOUT_BUILD))/$(LEVEL)/timing_$(STAGE)_$(CORNER)$(if $(filter shift,$(MODE)),_shift).txt

.PHONY: layout-timing
layout-timing:
	$(call stage_timing,$(LEVEL),$(STAGE),$(CORNER),$(timing_report),$(MODE))
	cat $(timing_report) | sed -n '1,/^$$/p'

# HOLD ON THE SCAN CHAINS
# Chain links by leaf net, SI ends within the hold margin and hold buffers by
# the pins they reach, for one stage and corner.
# make layout-scan-hold LEVEL=dlc_channel STAGE=4_cts CORNER=BC
.PHONY: layout-scan-hold
layout-scan-hold:
	sed 's/-library [^ ]* //' $(abspath $(LAYOUT_BUILD))/$(LEVEL)/results/asap7/$(LEVEL)/base/$(STAGE).sdc \
		> $(abspath $(LAYOUT_BUILD))/$(LEVEL)/results/asap7/$(LEVEL)/base/$(STAGE)_report.sdc
	$(call layout_orfs,$(LEVEL),constraints/$(LEVEL).sdc) run RUN_SCRIPT=$(LAYOUT_FLOW)/report_scan_hold.tcl \
		RUN_LOG_NAME_STEM=scan_hold_$(STAGE)_$(CORNER) REPORT_STAGE=$(STAGE) CORNER=$(CORNER) \
		REPORT_FILE=$(abspath $(LAYOUT_BUILD))/$(LEVEL)/scan_hold_$(STAGE)_$(CORNER).txt > /dev/null
	sed -n '1,/^$$/p' $(abspath $(LAYOUT_BUILD))/$(LEVEL)/scan_hold_$(STAGE)_$(CORNER).txt | sed '/^Startpoint/,$$d'

# The reorder must stop on a cut chain. It runs on the partition's tree
# database with the SI of the first chain's last flop left open, and writes
# its chain report aside.
.PHONY: layout-scan-reorder-check
layout-scan-reorder-check: $(CB)/cts.done
	mkdir -p $(CB)/reorder_cut
	! $(call layout_orfs_corners,dlc_channel,$(CHANNEL_SDC)) run RUN_SCRIPT=$(LAYOUT_FLOW)/scan_reorder_cut.tcl \
		RUN_LOG_NAME_STEM=scan_reorder_cut CHAIN_REPORT=$(CB)/reports/asap7/dlc_channel/base/scan_chains.rpt \
		REPORTS_DIR=$(CB)/reorder_cut > $(CB)/reorder_cut/run.log 2>&1
	grep 'FLW-0941' $(CB)/reorder_cut/run.log

# ROUTING CHECK
# Each routed level must have a clean router DRC report and every net
# routed, and slack at both corners must not be negative unless
# signoff/pending lists the level's slack. The check must also fail on the
# partition's DEF with one net's wires taken out.
ROUTE_CHECK_CORNERS := WC BC
$(CB)/timing.stamp $(TB)/timing.stamp: layout-force
	@$(PYTHON) flow/stamp.py $@ flow/report_stage.tcl flow/layout.mk

$(CB)/timing_6_final_%.txt: $(CB)/final.done $(CB)/timing.stamp
	$(call stage_timing,dlc_channel,6_final,$*,$@)

$(TB)/timing_6_final_%.txt: $(TB)/final.done $(TB)/timing.stamp
	$(call stage_timing,dlc_top,6_final,$*,$@)

# The timing sessions of one level write the same copy of its constraints,
# so they run one at a time, the partition's first.
.PHONY: route-check
.NOTPARALLEL: route-check
route-check: $(foreach level,$(CB) $(TB),$(foreach corner,$(ROUTE_CHECK_CORNERS),$(level)/timing_6_final_$(corner).txt))
	$(PYTHON) flow/check_route.py --level dlc_channel --drc $(CB)/reports/asap7/dlc_channel/base/5_route_drc.rpt \
		--def $(CR)/6_final.def --pending signoff/pending \
		--timing $(foreach corner,$(ROUTE_CHECK_CORNERS),$(CB)/timing_6_final_$(corner).txt)
	$(PYTHON) flow/check_route.py --level dlc_top --drc $(TB)/reports/asap7/dlc_top/base/5_route_drc.rpt \
		--def $(TR)/6_final.def --pending signoff/pending \
		--timing $(foreach corner,$(ROUTE_CHECK_CORNERS),$(TB)/timing_6_final_$(corner).txt)
	awk '/^NETS /{nets=1} nets && /\+ ROUTED/ && !done {sub(/\+ ROUTED.*/, ""); done=1} {print}' \
		$(CR)/6_final.def > $(CB)/route_check_bad.def
	! $(PYTHON) flow/check_route.py --level dlc_channel --drc $(CB)/reports/asap7/dlc_channel/base/5_route_drc.rpt \
		--def $(CB)/route_check_bad.def --pending signoff/pending \
		--timing $(foreach corner,$(ROUTE_CHECK_CORNERS),$(CB)/timing_6_final_$(corner).txt) > $(CB)/route_check_bad.log 2>&1
	grep -q 'unrouted nets' $(CB)/route_check_bad.log
