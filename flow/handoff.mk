# HAND-OFF VIEWS
# The layout's results are read where they lie and are never prerequisites,
# so that this target cannot start the layout. A missing or empty input fails
# it before anything is written.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_GDS_CHECK := gds_check.txt

# INPUTS
TOP_HANDOFF_GDS ?= $(TB)/final.gds
TOP_HANDOFF_NETLIST ?= $(TR)/6_final.v
TOP_HANDOFF_SPEF ?= $(TR)/6_final.spef
TOP_HANDOFF_DATABASE ?= $(TR)/6_final.odb
TOP_HANDOFF_FLOW_SDC ?= $(TR)/6_final.sdc
TOP_HANDOFF_SDC := $(TOP_SDC) $(basename $(TOP_SDC))_shift.sdc
CHANNEL_HANDOFF_GDS ?= $(CB)/final.gds
CHANNEL_HANDOFF_NETLIST ?= $(CR)/6_final.v
CHANNEL_HANDOFF_SPEF ?= $(CR)/6_final.spef
CHANNEL_HANDOFF_VIEWS ?= $(ABSTRACT)/dlc_channel.lef $(foreach view,slow typical fast,$(ABSTRACT)/dlc_channel_$(view).lib)

# The top's constraints source the sign-off command's procedures for port
# budgets (at_mean_arrival) from where the command is installed. The hand-off
# constraints are written from a session that reads them, and need none.
HANDOFF_SDC_PROCEDURES := /opt/signoff/sdc.tcl

HANDOFF_INPUTS := $(TOP_HANDOFF_GDS) $(TOP_HANDOFF_NETLIST) $(TOP_HANDOFF_SPEF) $(TOP_HANDOFF_DATABASE) \
	$(TOP_HANDOFF_FLOW_SDC) $(TOP_HANDOFF_SDC) $(HANDOFF_SDC_PROCEDURES) $(CHANNEL_HANDOFF_GDS) \
	$(CHANNEL_HANDOFF_NETLIST) $(CHANNEL_HANDOFF_SPEF) $(CHANNEL_HANDOFF_VIEWS)

# OUTPUTS
# Liberty views are named by corner: slow is SS, typical TT and fast FF.
HANDOFF_VIEWS := slow:WC typical:TC fast:BC
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_TT := typical
HANDOFF_VIEW_FF := fast
HANDOFF_FILES := $(foreach level,dlc_top dlc_channel,$(level)/$(level).gds $(level)/$(level).lef \
	$(foreach view,slow typical fast,$(level)/$(level)_$(view).lib) $(level)/$(level).v $(level)/$(level).spef) \
	$(addprefix dlc_top/,$(notdir $(TOP_HANDOFF_SDC))) $(HANDOFF_GDS_CHECK)

HANDOFF_NOTES := \
	--note "Hand-off views of dlc_top and dlc_channel, written by make handoff at commit $$(git rev-parse --short HEAD)" \
	--note "Liberty: slow is SS (0.63 V, 100 C), typical TT (0.70 V, 25 C), fast FF (0.77 V, 0 C), each written alone" \
	--note "dlc_top.gds holds the four dlc_channel placements with the partition's own layout ($(HANDOFF_GDS_CHECK))" \
	--note "fakeram_256x128 is an empty cell: the kit gives the SRAM an abstract (LEF, typical Liberty) and no layout" \
	--note "One SPEF a level: the kit has one set of extraction rules, so it serves all three corners" \
	--note "dlc_top.sdc is func and dlc_top_shift.sdc shift, which reads dlc_top.sdc beside it" \
	--note "dlc_top.sdc sources no other file: its core and scan budgets count from register clock pins of dlc_top.v (doc/integration.rst, Timing views)"

# $(call handoff_copy,SOURCE,TARGET) copies one input and refuses an empty copy
handoff_copy = cp $(1) $(HANDOFF)/$(2) && test -s $(HANDOFF)/$(2)

# SESSIONS ON THE VIEWS
# $(call handoff_liberty,CORNER) lists the kit's cells of the corner, with the
# sequential files taken from the copies in HANDOFF_LIBERTY, then the SRAM's
# typical view and the partition's view of the corner.
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty
HANDOFF_SEQUENTIAL = $(foreach corner,$(1),$(foreach library,$(subst _SS_,_$(corner)_,$(SLOW_LIBERTY)), \
	$(if $(findstring _SEQ_,$(library)),$(library))))
handoff_liberty = $(foreach library,$(subst _SS_,_$(1)_,$(SLOW_LIBERTY)), \
	$(if $(findstring _SEQ_,$(library)),$(HANDOFF_LIBERTY)/$(notdir $(library)),$(library))) \
	$(SRAM_LIBERTY) $(HANDOFF)/dlc_channel/dlc_channel_$(HANDOFF_VIEW_$(1)).lib
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_LEFS := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) \
	$(LAYOUT_PLATFORM)/lef/$(LAYOUT_SRAM).lef $(HANDOFF)/dlc_channel/dlc_channel.lef

# $(call handoff_sdc_check,FILE) fails on constraints that call the
# procedures or source a file from outside their own folder
handoff_sdc_check = ! grep -n -e '$(dir $(HANDOFF_SDC_PROCEDURES))' -e at_mean_arrival -e mean_clock_arrival $(1) && \
	! grep -n '^ *source ' $(1) | grep -v -F '[file dirname [info script]]'

.PHONY: handoff
handoff:
	@for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF)/dlc_top $(HANDOFF)/dlc_channel $(HANDOFF_WORK)

	$(call handoff_copy,$(CHANNEL_HANDOFF_GDS),dlc_channel/dlc_channel.gds)
	$(call handoff_copy,$(CHANNEL_HANDOFF_NETLIST),dlc_channel/dlc_channel.v)
	$(call handoff_copy,$(CHANNEL_HANDOFF_SPEF),dlc_channel/dlc_channel.spef)
	cp $(CHANNEL_HANDOFF_VIEWS) $(HANDOFF)/dlc_channel/
	$(call handoff_copy,$(TOP_HANDOFF_GDS),dlc_top/dlc_top.gds)
	$(call handoff_copy,$(TOP_HANDOFF_NETLIST),dlc_top/dlc_top.v)
	$(call handoff_copy,$(TOP_HANDOFF_SPEF),dlc_top/dlc_top.spef)

# top constraints
# The project's constraints are read on the hand-off netlist and SPEF at SS,
# TT and FF, and each call of at_mean_arrival gives way to the reference pin
# that it picks there. The shift mode's file reads the result beside it.
	$(PYTHON) flow/handoff_liberty.py --out $(HANDOFF_LIBERTY) $(call HANDOFF_SEQUENTIAL,$(HANDOFF_SDC_CORNERS))
	CORNERS="$(HANDOFF_SDC_CORNERS)" \
		$(foreach corner,$(HANDOFF_SDC_CORNERS),LIB_FILES_$(corner)="$(strip $(call handoff_liberty,$(corner)))") \
		LEF_FILES="$(HANDOFF_LEFS)" NETLIST=$(HANDOFF)/dlc_top/dlc_top.v DESIGN=dlc_top \
		SPEF=$(HANDOFF)/dlc_top/dlc_top.spef SDC=$(TOP_SDC) PROCEDURES=$(HANDOFF_SDC_PROCEDURES) \
		RESULT_FILE=$(HANDOFF)/dlc_top/$(notdir $(TOP_SDC)) \
		$(PNR) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl \
		> $(HANDOFF_WORK)/dlc_top_sdc.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/dlc_top_sdc.log; exit 1; }
	sed -n '/ references$$/,$$p' $(HANDOFF_WORK)/dlc_top_sdc.log
	cp $(filter-out $(TOP_SDC),$(TOP_HANDOFF_SDC)) $(HANDOFF)/dlc_top/
	$(foreach file,$(notdir $(TOP_HANDOFF_SDC)),$(call handoff_sdc_check,$(HANDOFF)/dlc_top/$(file)) && ) true

# top abstract and timing views
	grep -v '^ *set_driving_cell' $(TOP_HANDOFF_FLOW_SDC) > $(TR)/6_final_abstract.sdc
	for view in $(HANDOFF_VIEWS); do \
		$(call layout_orfs,dlc_top,$(TOP_SDC)) run RUN_SCRIPT=$(LAYOUT_FLOW)/abstract.tcl \
			RUN_LOG_NAME_STEM=handoff_$${view%:*} ABSTRACT_DIR=$(abspath $(HANDOFF))/dlc_top ABSTRACT_STAGE=6_final \
			ABSTRACT_VIEW=$${view%:*} CORNER=$${view#*:} > $(HANDOFF_WORK)/dlc_top_$${view%:*}.log 2>&1 || exit 1; \
		test -s $(HANDOFF)/dlc_top/dlc_top_$${view%:*}.lib || { echo "no $${view%:*} view of dlc_top"; exit 1; }; \
	done

# partition layout in the top's GDS
	$(PYTHON) flow/check_handoff_gds.py --top $(HANDOFF)/dlc_top/dlc_top.gds --partition $(HANDOFF)/dlc_channel/dlc_channel.gds \
		--partition-cell dlc_channel --instances 4 --abstract $(LAYOUT_SRAM):16 > $(HANDOFF)/$(HANDOFF_GDS_CHECK)
	cat $(HANDOFF)/$(HANDOFF_GDS_CHECK)

# bad inputs
# The GDS check must fail on the top with the partition's cell emptied, the
# manifest on an empty view and the constraint check on the project's own
# constraints, which source the procedures.
	! $(PYTHON) flow/check_handoff_gds.py --top $(HANDOFF)/dlc_top/dlc_top.gds --partition $(HANDOFF)/dlc_channel/dlc_channel.gds \
		--partition-cell dlc_channel --instances 4 --abstract $(LAYOUT_SRAM):16 --strip dlc_channel \
		> $(HANDOFF_WORK)/gds_check_bad.txt
	grep -q 'holds no layout of dlc_channel' $(HANDOFF_WORK)/gds_check_bad.txt
	mkdir -p $(HANDOFF_WORK)/bad && touch $(HANDOFF_WORK)/bad/dlc_top_fast.lib
	! $(PYTHON) flow/handoff_manifest.py --root $(HANDOFF_WORK)/bad --manifest $(HANDOFF_WORK)/bad/MANIFEST \
		dlc_top_fast.lib > $(HANDOFF_WORK)/manifest_bad.txt
	grep -q 'dlc_top_fast.lib is empty' $(HANDOFF_WORK)/manifest_bad.txt
	! ( $(call handoff_sdc_check,$(TOP_SDC)) ) > $(HANDOFF_WORK)/sdc_check_bad.txt
	grep -q 'source $(HANDOFF_SDC_PROCEDURES)' $(HANDOFF_WORK)/sdc_check_bad.txt

	$(PYTHON) flow/handoff_manifest.py --root $(HANDOFF) --manifest $(HANDOFF)/MANIFEST \
		$(HANDOFF_NOTES) $(HANDOFF_FILES)
	cat $(HANDOFF)/MANIFEST

# TIMING OF THE VIEWS
# The views as make handoff wrote them are read in plain STA sessions, one a
# mode and corner, with no file of the sign-off command. Their worst slack is
# compared with the top's sign-off run in SIGNOFF_TOP_OUT. The tolerances
# are derived in doc/integration.rst, section Timing views.
SIGNOFF_TOP_OUT ?= $(SIGNOFF_OUT)/dlc_top
HANDOFF_TIMING := $(HANDOFF_WORK)/timing
HANDOFF_TIMING_MODES := func shift
HANDOFF_TIMING_CORNERS := SS FF
HANDOFF_TOLERANCE_PS := 2.0
HANDOFF_PORT_TOLERANCE_PS := 20.0
HANDOFF_TIMING_RESULTS := $(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(mode)_$(corner).txt))
HANDOFF_SDC_func := dlc_top.sdc
HANDOFF_SDC_shift := dlc_top_shift.sdc
STA ?= sta

# $(call handoff_session,MODE,CORNER,FOLDER,SDC) writes FOLDER/MODE_CORNER.txt
handoff_session = LIB_FILES="$(strip $(call handoff_liberty,$(2)))" NETLIST=$(HANDOFF)/dlc_top/dlc_top.v DESIGN=dlc_top \
	SPEF=$(HANDOFF)/dlc_top/dlc_top.spef SDC=$(4) MODE=$(1) CORNER=$(2) RESULT_FILE=$(3)/$(1)_$(2).txt \
	$(STA) -no_init -no_splash -exit flow/handoff_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# $(call handoff_compare,FOLDER) compares the sessions in FOLDER with the sign-off run
handoff_compare = $(PYTHON) flow/handoff_timing.py --handoff $(1) --signoff $(SIGNOFF_TOP_OUT) \
	--modes $(HANDOFF_TIMING_MODES) --corners $(HANDOFF_TIMING_CORNERS) --tolerance $(HANDOFF_TOLERANCE_PS) \
	--port-tolerance $(HANDOFF_PORT_TOLERANCE_PS) --table $(1)/comparison.txt

.PHONY: handoff-timing
handoff-timing:
	@for file in $(HANDOFF)/MANIFEST $(HANDOFF)/dlc_top/dlc_top.v $(HANDOFF)/dlc_top/dlc_top.spef \
		$(addprefix $(HANDOFF)/dlc_top/,$(HANDOFF_SDC_func) $(HANDOFF_SDC_shift)) \
		$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF)/dlc_channel/dlc_channel_$(HANDOFF_VIEW_$(corner)).lib); do \
		test -s $$file || { echo "$$file is missing or empty: run make handoff first"; exit 1; }; done
	test -d $(SIGNOFF_TOP_OUT)/timing || { echo "$(SIGNOFF_TOP_OUT) holds no sign-off timing"; exit 1; }
	rm -rf $(HANDOFF_TIMING) $(HANDOFF_LIBERTY) && mkdir -p $(HANDOFF_TIMING)
	$(PYTHON) flow/handoff_liberty.py --out $(HANDOFF_LIBERTY) $(call HANDOFF_SEQUENTIAL,$(HANDOFF_TIMING_CORNERS))

# sessions
# Each session takes one thread, so the four run side by side. One that fails
# leaves no result, which the comparison refuses.
	$(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
		{ $(call handoff_session,$(mode),$(corner),$(HANDOFF_TIMING),$(HANDOFF)/dlc_top/$(HANDOFF_SDC_$(mode))) \
		|| tail -n 5 $(HANDOFF_TIMING)/$(mode)_$(corner).log; } &)) wait

	$(call handoff_compare,$(HANDOFF_TIMING))

# bad inputs
# The comparison must fail on constraints whose clk_mc budgets count from the
# port, as the procedure gives them before the tree, on a session whose setup
# slack is 10 ps above the one measured, and on one that lost its hold line.
	mkdir -p $(HANDOFF_TIMING)/bad_sdc $(HANDOFF_TIMING)/bad_figure $(HANDOFF_TIMING)/bad_line
	cp $(addprefix $(HANDOFF_TIMING)/,$(HANDOFF_TIMING_RESULTS)) $(HANDOFF_TIMING)/bad_sdc/
	cp $(addprefix $(HANDOFF_TIMING)/,$(HANDOFF_TIMING_RESULTS)) $(HANDOFF_TIMING)/bad_figure/
	cp $(addprefix $(HANDOFF_TIMING)/,$(HANDOFF_TIMING_RESULTS)) $(HANDOFF_TIMING)/bad_line/
	sed 's/^set budget_reference(clk_mc) .*/set budget_reference(clk_mc) [list -clock clk_mc]/' \
		$(HANDOFF)/dlc_top/$(HANDOFF_SDC_func) > $(HANDOFF_TIMING)/bad_sdc/$(HANDOFF_SDC_func)
	! cmp -s $(HANDOFF)/dlc_top/$(HANDOFF_SDC_func) $(HANDOFF_TIMING)/bad_sdc/$(HANDOFF_SDC_func)
	$(call handoff_session,func,SS,$(HANDOFF_TIMING)/bad_sdc,$(HANDOFF_TIMING)/bad_sdc/$(HANDOFF_SDC_func))
	! $(call handoff_compare,$(HANDOFF_TIMING)/bad_sdc) > /dev/null
	grep -q '^ERROR func SS input_setup: .* apart' $(HANDOFF_TIMING)/bad_sdc/comparison.txt
	awk '$$1 == "slack" && $$2 == "setup" { $$3 = sprintf("%.3f", $$3 + 10) } 1' \
		$(HANDOFF_TIMING)/func_SS.txt > $(HANDOFF_TIMING)/bad_figure/func_SS.txt
	grep -v '^slack hold ' $(HANDOFF_TIMING)/shift_FF.txt > $(HANDOFF_TIMING)/bad_line/shift_FF.txt
	! $(call handoff_compare,$(HANDOFF_TIMING)/bad_figure) > /dev/null
	grep -q '^ERROR func SS setup: .* apart' $(HANDOFF_TIMING)/bad_figure/comparison.txt
	! $(call handoff_compare,$(HANDOFF_TIMING)/bad_line) > /dev/null
	grep -q '^ERROR .*shift_FF.txt gives no hold slack' $(HANDOFF_TIMING)/bad_line/comparison.txt

# PHASE BETWEEN CLK_CFG AND CLK_MC
# The crossings between the two clocks are timed on the hand-off views with
# the sign-off run's own parasitics of each corner. Their margins give how
# far clk_cfg may arrive from clk_mc at the ports (doc/integration.rst,
# Clocks).
CLOCK_PHASE := $(HANDOFF_WORK)/clock_phase

# $(call phase_session,CORNER,FOLDER,SPEF) writes FOLDER/CORNER.txt
phase_session = LIB_FILES="$(strip $(call handoff_liberty,$(1)))" NETLIST=$(HANDOFF)/dlc_top/dlc_top.v DESIGN=dlc_top \
	SPEF=$(3) SDC=$(HANDOFF)/dlc_top/$(HANDOFF_SDC_func) CORNER=$(1) RESULT_FILE=$(2)/$(1).txt \
	$(STA) -no_init -no_splash -exit flow/clock_phase.tcl > $(2)/$(1).log 2>&1

.PHONY: clock-phase
clock-phase:
	@for file in $(HANDOFF)/dlc_top/dlc_top.v $(HANDOFF)/dlc_top/$(HANDOFF_SDC_func) \
		$(SIGNOFF_TOP_OUT)/parasitics/SS.spef $(SIGNOFF_TOP_OUT)/parasitics/FF.spef; do \
		test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done
	rm -rf $(CLOCK_PHASE) $(HANDOFF_LIBERTY) && mkdir -p $(CLOCK_PHASE)/bad
	$(PYTHON) flow/handoff_liberty.py --out $(HANDOFF_LIBERTY) $(call HANDOFF_SEQUENTIAL,SS FF)
	{ $(call phase_session,SS,$(CLOCK_PHASE),$(SIGNOFF_TOP_OUT)/parasitics/SS.spef) || tail -n 5 $(CLOCK_PHASE)/SS.log; } & \
	{ $(call phase_session,FF,$(CLOCK_PHASE),$(SIGNOFF_TOP_OUT)/parasitics/FF.spef) || tail -n 5 $(CLOCK_PHASE)/FF.log; } & \
	wait

# bad input: a fast session without its hold line from clk_mc must fail
	grep -v '^slack hold clk_mc ' $(CLOCK_PHASE)/FF.txt > $(CLOCK_PHASE)/bad/FF.txt
	! $(PYTHON) flow/clock_phase.py --slow $(CLOCK_PHASE)/SS.txt --fast $(CLOCK_PHASE)/bad/FF.txt \
		--table $(CLOCK_PHASE)/bad/phase.txt > /dev/null
	grep -q 'gives no hold slack from clk_mc to clk_cfg' $(CLOCK_PHASE)/bad/phase.txt

	$(PYTHON) flow/clock_phase.py --slow $(CLOCK_PHASE)/SS.txt --fast $(CLOCK_PHASE)/FF.txt \
		--table $(CLOCK_PHASE)/phase.txt
