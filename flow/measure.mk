# MEASUREMENTS
MEASURE := build/measure
MEASURE_FLOW := flow/measure

# Every session takes THREADS threads, so the sessions run one at a time.
.PHONY: measure measure-flat measure-skew measure-clocks measure-util
.NOTPARALLEL: measure measure-flat measure-skew measure-clocks measure-util

measure: measure-flat measure-skew measure-clocks measure-util

# LIMITS (ps, %)
FLAT_MIN_SLACK := 0
BYTE_GROUP_SPREAD := 60
GRAY_BUS_SKEW := 400
CLK_MC_INSERTION := 640
CLK_MC_BLOCK_SKEW := 120
CLK_MC_PARTITION_SKEW := 60
CLK_MC_PARTITION_INSERTION := 280
CLK_MC_TRUNK := 330
RCLK_INSERTION := 380
UTILIZATION_LIMIT := 68
SLVT_LIMIT := 32

# STAGES AND FILES
# MEASURE_PARASITICS=extracted reads the stage's netlist and SPEF as the flow
# wrote them. With estimated, both are written here from the stage's
# database, with wires estimated from the placement (or from the global
# routes, MEASURE_ESTIMATE=global_routing). Before the clock tree stage the
# slack is taken with ideal clocks.
MEASURE_STAGE ?= 6_final
MEASURE_PARASITICS ?= extracted
MEASURE_ESTIMATE ?= placement
CHANNEL_MEASURE_STAGE ?= $(MEASURE_STAGE)
TOP_MEASURE_STAGE ?= $(MEASURE_STAGE)
CHANNEL_MEASURE_PARASITICS ?= $(MEASURE_PARASITICS)
TOP_MEASURE_PARASITICS ?= $(MEASURE_PARASITICS)
MEASURE_TREES ?= $(if $(filter 1_% 2_% 3_%,$(CHANNEL_MEASURE_STAGE) $(TOP_MEASURE_STAGE)),0,1)

ifeq ($(CHANNEL_MEASURE_PARASITICS),extracted)
CHANNEL_MEASURE_NETLIST ?= $(CR)/$(CHANNEL_MEASURE_STAGE).v
CHANNEL_MEASURE_SPEF ?= $(CR)/$(CHANNEL_MEASURE_STAGE).spef
else
CHANNEL_MEASURE_NETLIST ?= $(MEASURE)/views/dlc_channel_$(CHANNEL_MEASURE_STAGE).v
CHANNEL_MEASURE_SPEF ?= $(MEASURE)/views/dlc_channel_$(CHANNEL_MEASURE_STAGE).spef
endif

ifeq ($(TOP_MEASURE_PARASITICS),extracted)
TOP_MEASURE_NETLIST ?= $(TR)/$(TOP_MEASURE_STAGE).v
TOP_MEASURE_SPEF ?= $(TR)/$(TOP_MEASURE_STAGE).spef
else
TOP_MEASURE_NETLIST ?= $(MEASURE)/views/dlc_top_$(TOP_MEASURE_STAGE).v
TOP_MEASURE_SPEF ?= $(MEASURE)/views/dlc_top_$(TOP_MEASURE_STAGE).spef
endif

CHANNEL_MEASURE_VIEWS := $(CHANNEL_MEASURE_NETLIST) $(CHANNEL_MEASURE_SPEF)
TOP_MEASURE_VIEWS := $(TOP_MEASURE_NETLIST) $(TOP_MEASURE_SPEF)

# The layout's results are read where they lie and never named as
# prerequisites, since the layout's own rules would then rebuild them. Only
# the estimates written here are made, and a missing result fails the target.
CHANNEL_MEASURE_ESTIMATES := $(filter $(MEASURE)/%,$(CHANNEL_MEASURE_VIEWS))
TOP_MEASURE_ESTIMATES := $(filter $(MEASURE)/%,$(TOP_MEASURE_VIEWS))
measure_inputs = for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done

UTILIZATION_PLACED ?= 3_place
UTILIZATION_ROUTED ?= 6_final

# SESSIONS
# Slow and fast corners differ only in the cell libraries. The SRAM has a
# typical view alone, which the constraints derate.
measure_libraries = $(if $(filter fast,$(1)),$(subst _SS_,_FF_,$(SLOW_LIBERTY)),$(SLOW_LIBERTY)) $(SRAM_LIBERTY)
measure_pnr = $(PNR) -exit -no_init -threads $(THREADS)

# $(call measure_session,SCRIPT,CORNER,RESULT,SETTINGS) writes RESULT and its
# log, and prints only the script, corner, settings and result
measure_session = echo "$(1) $(2) $(4) > $(3)" && rm -f $(3) && LIB_FILES="$(call measure_libraries,$(2))" CORNER=$(2) RESULT_FILE=$(3) \
	CHANNEL_NETLIST=$(CHANNEL_MEASURE_NETLIST) CHANNEL_SPEF=$(CHANNEL_MEASURE_SPEF) \
	TOP_NETLIST=$(TOP_MEASURE_NETLIST) TOP_SPEF=$(TOP_MEASURE_SPEF) TREES=$(MEASURE_TREES) $(4) \
	$(measure_pnr) $(MEASURE_FLOW)/$(1) > $(basename $(3)).log 2>&1

# ESTIMATED VIEWS
$(MEASURE)/views/dlc_channel_%.v $(MEASURE)/views/dlc_channel_%.spef: FORCE
	@mkdir -p $(@D)
	@$(call measure_inputs,$(CR)/$*.odb)
	@echo "estimate.tcl $(CR)/$*.odb > $(@D)/dlc_channel_$*.v $(@D)/dlc_channel_$*.spef"
	@ODB_FILE=$(CR)/$*.odb NETLIST_FILE=$(@D)/dlc_channel_$*.v SPEF_FILE=$(@D)/dlc_channel_$*.spef \
		ESTIMATE=$(MEASURE_ESTIMATE) LIB_FILES="$(call measure_libraries,slow)" PLATFORM_DIR=$(PLATFORM) \
		$(measure_pnr) $(MEASURE_FLOW)/estimate.tcl > $(@D)/dlc_channel_$*.log 2>&1

$(MEASURE)/views/dlc_top_%.v $(MEASURE)/views/dlc_top_%.spef: FORCE
	@mkdir -p $(@D)
	@$(call measure_inputs,$(TR)/$*.odb)
	@echo "estimate.tcl $(TR)/$*.odb > $(@D)/dlc_top_$*.v $(@D)/dlc_top_$*.spef"
	@ODB_FILE=$(TR)/$*.odb NETLIST_FILE=$(@D)/dlc_top_$*.v SPEF_FILE=$(@D)/dlc_top_$*.spef \
		ESTIMATE=$(MEASURE_ESTIMATE) LIB_FILES="$(call measure_libraries,slow)" PLATFORM_DIR=$(PLATFORM) \
		$(measure_pnr) $(MEASURE_FLOW)/estimate.tcl > $(@D)/dlc_top_$*.log 2>&1

# FLAT TIMING
# Both modes at both corners, a session each, on the top's constraints and
# the partition's crossing bounds for each instance. Like every target here,
# it then runs its report on a doctored and on a truncated copy of the
# results, which must both fail, so that a report that has stopped reading is
# seen. Only then does the real report run.
FLAT := $(MEASURE)/flat
FLAT_SDC_func := $(TOP_SDC)
FLAT_SDC_shift := $(basename $(TOP_SDC))_shift.sdc
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
TOP_CLOCK_NAMES := clk_mc clk_cfg $(foreach channel,0 1 2 3,pclk_$(channel) rclk_$(channel) tclk_out_$(channel))
CROSSING_PAIRS := clk_mc:clk_cfg clk_cfg:clk_mc

flat_mode = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))
flat_report = $(PYTHON) $(MEASURE_FLOW)/flat_report.py --clocks $(TOP_CLOCK_NAMES) --min-slack $(FLAT_MIN_SLACK) \
	$(addprefix --crossing ,$(CROSSING_PAIRS)) \
	--inputs $(CHANNEL_MEASURE_VIEWS) $(TOP_MEASURE_VIEWS) \
	$(foreach session,$(FLAT_SESSIONS),--session $(call flat_mode,$(session)):$(call flat_corner,$(session)):$(1)/$(session).txt)

$(FLAT)/%.txt: $(CHANNEL_MEASURE_ESTIMATES) $(TOP_MEASURE_ESTIMATES) FORCE
	@mkdir -p $(@D)
	@$(call measure_inputs,$(CHANNEL_MEASURE_VIEWS) $(TOP_MEASURE_VIEWS))
	@$(call measure_session,flat_timing.tcl,$(call flat_corner,$*),$@,MODE=$(call flat_mode,$*) SDC_FILE=$(FLAT_SDC_$(call flat_mode,$*)) \
		CROSSING_PAIRS="$(CROSSING_PAIRS)")

measure-flat: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).txt)
	rm -rf $(FLAT)/doctored $(FLAT)/truncated $(FLAT)/dropped && mkdir -p $(FLAT)/doctored $(FLAT)/truncated $(FLAT)/dropped
	cp $(FLAT)/*.txt $(FLAT)/doctored/ && cp $(FLAT)/*.txt $(FLAT)/truncated/ && cp $(FLAT)/*.txt $(FLAT)/dropped/
	sed -i '/^crossing clk_cfg clk_mc hold /d' $(FLAT)/dropped/func_fast.txt
	! $(call flat_report,$(FLAT)/dropped) --report $(FLAT)/dropped/report.txt > $(FLAT)/dropped/report.log
	grep -q '^func fast clk_cfg to clk_mc hold .*no crossing row *FAIL' $(FLAT)/dropped/report.log
	sed -i 's/^slack clk_mc setup [^ ]*/slack clk_mc setup -5.00/' $(FLAT)/doctored/func_slow.txt
	sed -i '$$d' $(FLAT)/truncated/shift_fast.txt
	! $(call flat_report,$(FLAT)/doctored) --report $(FLAT)/doctored/report.txt > $(FLAT)/doctored/report.log
	grep -q '^func slow clk_mc setup WNS  *-5\.0 ps .* FAIL' $(FLAT)/doctored/report.log
	! $(call flat_report,$(FLAT)/truncated) --report $(FLAT)/truncated/report.txt > $(FLAT)/truncated/report.log
	grep -q 'cannot measure: .*shift_fast.txt has no end line' $(FLAT)/truncated/report.log
	$(call flat_report,$(FLAT)) --report $(FLAT)/report.txt

# BYTE GROUP SPREAD AND GRAY POINTER BUSES
# The launch and capture flops and the crossing FIFOs lie inside the
# partition, behind one clock pin each, so the partition is measured alone.
SKEW := $(MEASURE)/skew

GRAY_BUSES := u_capture.u_write_sync:3 u_tx_fifo.u_read_sync:4 u_tx_fifo.u_write_sync:4

skew_report = $(PYTHON) $(MEASURE_FLOW)/skew_report.py --spread-limit $(BYTE_GROUP_SPREAD) \
	--gray-limit $(GRAY_BUS_SKEW) $(addprefix --gray-bus ,$(GRAY_BUSES)) --inputs $(CHANNEL_MEASURE_VIEWS) \
	--channel dlc_channel --session slow:$(1)/slow.txt --session fast:$(1)/fast.txt

$(SKEW)/%.txt: $(CHANNEL_MEASURE_ESTIMATES) FORCE
	@mkdir -p $(@D)
	@$(call measure_inputs,$(CHANNEL_MEASURE_VIEWS))
	@$(call measure_session,skew.tcl,$*,$@,SDC_FILE=$(CHANNEL_SDC))

measure-skew: $(SKEW)/slow.txt $(SKEW)/fast.txt
	rm -rf $(SKEW)/doctored $(SKEW)/truncated && mkdir -p $(SKEW)/doctored $(SKEW)/truncated
	cp $(SKEW)/*.txt $(SKEW)/truncated/ && cp $(SKEW)/fast.txt $(SKEW)/doctored/
	awk '$$1 == "launch" && $$3 == 0 && !launch { $$7 += 100; launch = 1 } \
		$$1 == "first_stage" && $$4 == 1 && !gray { $$5 += 500; gray = $$3 } { print }' \
		$(SKEW)/slow.txt > $(SKEW)/doctored/slow.txt
	sed -i '/^capture dlc_channel 1 /d' $(SKEW)/truncated/fast.txt
	! $(call skew_report,$(SKEW)/doctored) --report $(SKEW)/doctored/report.txt > $(SKEW)/doctored/report.log
	grep -q '^slow dlc_channel byte group 0 launch spread .* FAIL' $(SKEW)/doctored/report.log
	grep -q '^slow dlc_channel Gray bus .* FAIL' $(SKEW)/doctored/report.log
	! $(call skew_report,$(SKEW)/truncated) --report $(SKEW)/truncated/report.txt > $(SKEW)/truncated/report.log
	grep -q 'cannot measure: fast dlc_channel byte group 1 capture: 144 of its pins have no register' \
		$(SKEW)/truncated/report.log
	$(call skew_report,$(SKEW)) --report $(SKEW)/report.txt

# SKEW REPORT
# Every byte group and Gray bus of the four partition instances, timed flat in
# the top. RUN names the layout run, whose commit is read from the runs table
# unless LAYOUT_COMMIT gives it.
SKEW_REPORT := $(MEASURE)/skew_report
SKEW_REPORT_FILE ?= runs/skew_report.rst
SKEW_CHANNELS := u_channel0 u_channel1 u_channel2 u_channel3
RUN ?=
LAYOUT_COMMIT ?=

skew_report_flat = $(PYTHON) $(MEASURE_FLOW)/skew_report.py --spread-limit $(BYTE_GROUP_SPREAD) \
	--gray-limit $(GRAY_BUS_SKEW) $(addprefix --gray-bus ,$(GRAY_BUSES)) $(addprefix --channel ,$(SKEW_CHANNELS)) \
	--inputs $(CHANNEL_MEASURE_VIEWS) $(TOP_MEASURE_VIEWS) \
	--session slow:$(1)/slow.txt --session fast:$(1)/fast.txt

$(SKEW_REPORT)/%.txt: $(CHANNEL_MEASURE_ESTIMATES) $(TOP_MEASURE_ESTIMATES) FORCE
	@mkdir -p $(@D)
	@$(call measure_inputs,$(CHANNEL_MEASURE_VIEWS) $(TOP_MEASURE_VIEWS))
	@$(call measure_session,skew.tcl,$*,$@,LEVEL=dlc_top SDC_FILE=$(FLAT_SDC_func))

.PHONY: skew-report skew-report-run
.NOTPARALLEL: skew-report

skew-report-run:
	@test -n "$(RUN)" || { echo "give the layout run, as in make skew-report RUN=L2"; exit 1; }

skew-report: skew-report-run $(SKEW_REPORT)/slow.txt $(SKEW_REPORT)/fast.txt
	rm -rf $(SKEW_REPORT)/doctored $(SKEW_REPORT)/truncated && mkdir -p $(SKEW_REPORT)/doctored $(SKEW_REPORT)/truncated
	cp $(SKEW_REPORT)/*.txt $(SKEW_REPORT)/doctored/ && cp $(SKEW_REPORT)/*.txt $(SKEW_REPORT)/truncated/
	awk '$$1 == "capture" && $$2 == "u_channel3" && $$3 == 1 && register == "" { register = $$5 } \
		$$1 == "capture" && $$5 == register { $$7 += 80 } \
		$$1 == "first_stage" && $$2 == "u_channel1" && $$4 == 2 && !gray { $$5 += 450; gray = 1 } { print }' \
		$(SKEW_REPORT)/fast.txt > $(SKEW_REPORT)/doctored/fast.txt
	sed -i '/^first_stage u_channel2 u_tx_fifo.u_read_sync /d' $(SKEW_REPORT)/truncated/slow.txt
	! $(call skew_report_flat,$(SKEW_REPORT)/doctored) --report $(SKEW_REPORT)/doctored/report.txt \
		--rst $(SKEW_REPORT)/doctored/skew_report.rst --run $(RUN) --commit doctored > $(SKEW_REPORT)/doctored/report.log
	grep -q '^fast u_channel3 byte group 1 capture spread .* FAIL' $(SKEW_REPORT)/doctored/report.log
	grep -q '^fast u_channel1 Gray bus .* skew .* FAIL' $(SKEW_REPORT)/doctored/report.log
	grep -q 'FAIL' $(SKEW_REPORT)/doctored/skew_report.rst
	! $(call skew_report_flat,$(SKEW_REPORT)/truncated) --report $(SKEW_REPORT)/truncated/report.txt \
		--rst $(SKEW_REPORT)/truncated/skew_report.rst --run $(RUN) --commit truncated > $(SKEW_REPORT)/truncated/report.log
	grep -q 'cannot measure: slow u_channel2 has no Gray bus u_tx_fifo.u_read_sync' $(SKEW_REPORT)/truncated/report.log
	test ! -e $(SKEW_REPORT)/truncated/skew_report.rst
	$(call skew_report_flat,$(SKEW_REPORT)) --report $(SKEW_REPORT)/report.txt --rst $(SKEW_REPORT_FILE) \
		--run $(RUN) $(if $(LAYOUT_COMMIT),--commit $(LAYOUT_COMMIT),--runs-table runs/README.rst)

# CLOCK INSERTION AND SKEW
# clk_mc and rclk flat from the top's ports, and clk_mc in the partition
# alone from its own pin.
CLOCKS := $(MEASURE)/clocks

clocks_report = $(PYTHON) $(MEASURE_FLOW)/clocks_report.py --insertion $(CLK_MC_INSERTION) \
	--block-skew $(CLK_MC_BLOCK_SKEW) --partition-skew $(CLK_MC_PARTITION_SKEW) \
	--partition-insertion $(CLK_MC_PARTITION_INSERTION) --trunk $(CLK_MC_TRUNK) --rclk-insertion $(RCLK_INSERTION) \
	--inputs $(CHANNEL_MEASURE_VIEWS) $(TOP_MEASURE_VIEWS) \
	--session slow:$(1)/top_slow.txt:$(1)/channel_slow.txt --session fast:$(1)/top_fast.txt:$(1)/channel_fast.txt

$(CLOCKS)/top_%.txt: $(CHANNEL_MEASURE_ESTIMATES) $(TOP_MEASURE_ESTIMATES) FORCE
	@mkdir -p $(@D)
	@$(call measure_inputs,$(CHANNEL_MEASURE_VIEWS) $(TOP_MEASURE_VIEWS))
	@$(call measure_session,clocks.tcl,$*,$@,LEVEL=dlc_top SDC_FILE=$(FLAT_SDC_func))

$(CLOCKS)/channel_%.txt: $(CHANNEL_MEASURE_ESTIMATES) FORCE
	@mkdir -p $(@D)
	@$(call measure_inputs,$(CHANNEL_MEASURE_VIEWS))
	@$(call measure_session,clocks.tcl,$*,$@,LEVEL=dlc_channel SDC_FILE=$(CHANNEL_SDC))

measure-clocks: $(foreach corner,slow fast,$(CLOCKS)/top_$(corner).txt $(CLOCKS)/channel_$(corner).txt)
	rm -rf $(CLOCKS)/doctored $(CLOCKS)/truncated && mkdir -p $(CLOCKS)/doctored $(CLOCKS)/truncated
	cp $(CLOCKS)/*.txt $(CLOCKS)/doctored/ && cp $(CLOCKS)/*.txt $(CLOCKS)/truncated/
	awk '$$1 == "sink" && $$2 == "clk_mc" && $$3 == "u_channel2" && !late { $$5 += 700; late = 1 } { print }' \
		$(CLOCKS)/top_slow.txt > $(CLOCKS)/doctored/top_slow.txt
	sed -i '/^partition_pin clk_mc u_channel3 /d' $(CLOCKS)/truncated/top_fast.txt
	! $(call clocks_report,$(CLOCKS)/doctored) --report $(CLOCKS)/doctored/report.txt > $(CLOCKS)/doctored/report.log
	grep -q '^slow clk_mc insertion, port to sinks .* FAIL' $(CLOCKS)/doctored/report.log
	grep -q '^slow clk_mc skew within u_channel2 .* FAIL' $(CLOCKS)/doctored/report.log
	! $(call clocks_report,$(CLOCKS)/truncated) --report $(CLOCKS)/truncated/report.txt > $(CLOCKS)/truncated/report.log
	grep -q 'cannot measure: fast: no arrival at u_channel3/clk_mc' $(CLOCKS)/truncated/report.log
	$(call clocks_report,$(CLOCKS)) --report $(CLOCKS)/report.txt

# UTILIZATION AND SLVT SHARE
# Both levels, at placement and after routing, from the databases.
UTIL := $(MEASURE)/util
UTIL_RESULTS := placed:dlc_channel:$(UTILIZATION_PLACED) routed:dlc_channel:$(UTILIZATION_ROUTED) \
	placed:dlc_top:$(UTILIZATION_PLACED) routed:dlc_top:$(UTILIZATION_ROUTED)

util_file = $(word 2,$(subst :, ,$(1)))_$(word 3,$(subst :, ,$(1))).txt
util_report = $(PYTHON) $(MEASURE_FLOW)/util_report.py --utilization-limit $(UTILIZATION_LIMIT) \
	--slvt-limit $(SLVT_LIMIT) --floorplan dlc_channel:$(CB)/floorplan/floorplan.json \
	--floorplan dlc_top:$(TB)/floorplan/floorplan.json \
	$(foreach result,$(UTIL_RESULTS),--result $(word 1,$(subst :, ,$(result))):$(word 2,$(subst :, ,$(result))):$(1)/$(call util_file,$(result)))

$(UTIL)/dlc_channel_%.txt: FORCE
	@mkdir -p $(@D)
	@$(call measure_inputs,$(CR)/$*.odb)
	rm -f $@
	ODB_FILE=$(CR)/$*.odb STAGE=$* RESULT_FILE=$@ $(measure_pnr) $(MEASURE_FLOW)/cells.tcl > $(basename $@).log 2>&1

$(UTIL)/dlc_top_%.txt: FORCE
	@mkdir -p $(@D)
	@$(call measure_inputs,$(TR)/$*.odb)
	rm -f $@
	ODB_FILE=$(TR)/$*.odb STAGE=$* RESULT_FILE=$@ $(measure_pnr) $(MEASURE_FLOW)/cells.tcl > $(basename $@).log 2>&1

measure-util: $(foreach result,$(UTIL_RESULTS),$(UTIL)/$(call util_file,$(result)))
	rm -rf $(UTIL)/doctored $(UTIL)/truncated && mkdir -p $(UTIL)/doctored $(UTIL)/truncated
	cp $(UTIL)/*.txt $(UTIL)/doctored/ && cp $(UTIL)/*.txt $(UTIL)/truncated/
	awk '$$1 == "cells" && $$2 == "logic" { $$4 *= 1.5 } $$1 == "cells" && $$2 == "slvt" { $$3 *= 10 } { print }' \
		$(UTIL)/dlc_channel_$(UTILIZATION_PLACED).txt > $(UTIL)/doctored/dlc_channel_$(UTILIZATION_PLACED).txt
	sed -i '/^cells filler /d' $(UTIL)/truncated/dlc_top_$(UTILIZATION_ROUTED).txt
	! $(call util_report,$(UTIL)/doctored) --report $(UTIL)/doctored/report.txt > $(UTIL)/doctored/report.log
	grep -q '^placed dlc_channel utilization .* FAIL' $(UTIL)/doctored/report.log
	grep -q '^placed dlc_channel SLVT share of cells .* FAIL' $(UTIL)/doctored/report.log
	! $(call util_report,$(UTIL)/truncated) --report $(UTIL)/truncated/report.txt > $(UTIL)/truncated/report.log
	grep -q 'cannot measure: .*dlc_top_$(UTILIZATION_ROUTED).txt does not count every kind of cell' \
		$(UTIL)/truncated/report.log
	$(call util_report,$(UTIL)) --report $(UTIL)/report.txt

# HOLD BUFFER SOURCES
# Counts each level's hold buffers by where their chains start and what they
# reach. A report with no limit; it fails on a netlist without hold buffers,
# as the synthesized one shows.
HOLD_SOURCES := $(MEASURE)/hold_sources
.PHONY: hold-sources
hold-sources: $(CR)/6_final.v $(TR)/6_final.v
	mkdir -p $(HOLD_SOURCES)
	! $(PYTHON) $(MEASURE_FLOW)/hold_sources.py $(CHANNEL_SYNTH)/dlc_channel.v --top dlc_channel \
		> $(HOLD_SOURCES)/bad_input.txt 2>&1
	grep -q 'no hold buffer found' $(HOLD_SOURCES)/bad_input.txt
	$(PYTHON) $(MEASURE_FLOW)/hold_sources.py $(CR)/6_final.v --top dlc_channel > $(HOLD_SOURCES)/dlc_channel.txt
	$(PYTHON) $(MEASURE_FLOW)/hold_sources.py $(TR)/6_final.v --top dlc_top > $(HOLD_SOURCES)/dlc_top.txt
	head -n 12 $(HOLD_SOURCES)/dlc_channel.txt $(HOLD_SOURCES)/dlc_top.txt

# HOLD BUFFER COST
# Cell area and power of each level's hold buffers by cause row, against the
# level's cell area and power in the record of its sign-off run. The power is
# the sign-off's own per instance, at its corner and with the activity of its
# workload. A report with no limit; it fails on an instances file that lacks
# one hold buffer.
HOLD_COST := $(MEASURE)/hold_cost
HOLD_COST_SIGNOFF ?= $(SIGNOFF_OUT)
CHANNEL_POWER_INSTANCES ?= $(HOLD_COST_SIGNOFF)/dlc_channel/power/instances.tsv
TOP_POWER_INSTANCES ?= $(HOLD_COST_SIGNOFF)/dlc_top/power/instances.tsv
CHANNEL_SIGNOFF_RECORD ?= $(HOLD_COST_SIGNOFF)/dlc_channel/report.json
TOP_SIGNOFF_RECORD ?= $(HOLD_COST_SIGNOFF)/dlc_top/report.json

hold_cost = $(PYTHON) $(MEASURE_FLOW)/hold_cost.py $(addprefix --lef ,$(LAYOUT_CELL_LEFS)) \
	--macro dlc_channel --macro $(LAYOUT_SRAM)
hold_cost_channel = dlc_channel:$(HOLD_COST)/dlc_channel_buffers.tsv:$(1):$(CHANNEL_SIGNOFF_RECORD)

.PHONY: hold-cost
hold-cost:
	rm -rf $(HOLD_COST) && mkdir -p $(HOLD_COST)/bad_input
	@$(call measure_inputs,$(CR)/6_final.v $(TR)/6_final.v $(CHANNEL_POWER_INSTANCES) $(TOP_POWER_INSTANCES) \
		$(CHANNEL_SIGNOFF_RECORD) $(TOP_SIGNOFF_RECORD))
	$(PYTHON) $(MEASURE_FLOW)/hold_sources.py $(CR)/6_final.v --top dlc_channel \
		--buffers $(HOLD_COST)/dlc_channel_buffers.tsv > $(HOLD_COST)/dlc_channel_sources.txt
	$(PYTHON) $(MEASURE_FLOW)/hold_sources.py $(TR)/6_final.v --top dlc_top \
		--buffers $(HOLD_COST)/dlc_top_buffers.tsv > $(HOLD_COST)/dlc_top_sources.txt
	awk '!dropped && $$1 ~ /^hold[0-9]+$$/ { dropped = 1; next } { print }' $(CHANNEL_POWER_INSTANCES) \
		> $(HOLD_COST)/bad_input/instances.tsv
	! $(hold_cost) --level $(call hold_cost_channel,$(HOLD_COST)/bad_input/instances.tsv) \
		> $(HOLD_COST)/bad_input/report.txt 2>&1
	grep -q 'cannot measure: dlc_channel: hold buffer hold[0-9]* has no line in' $(HOLD_COST)/bad_input/report.txt
	$(hold_cost) --level $(call hold_cost_channel,$(CHANNEL_POWER_INSTANCES)) \
		--level dlc_top:$(HOLD_COST)/dlc_top_buffers.tsv:$(TOP_POWER_INSTANCES):$(TOP_SIGNOFF_RECORD) \
		> $(HOLD_COST)/report.txt
	cat $(HOLD_COST)/report.txt
