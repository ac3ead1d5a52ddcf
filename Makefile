SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/equiv_placed.mk
include tools/layout_hooks.mk

THREADS ?= 4
SIGNOFF_THREADS ?= 3
FLOW_HOME ?= /opt/orfs/flow

# DESIGN
# $(call json,FILE,EXPRESSION) gives a value of the design file d, lists as words
json = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(1)")); v = $(2); print(" ".join(v) if isinstance(v, list) else v)')

TOP_FILES := $(call json,design.json,d["files"])
TOP_CLOCKS := $(call json,design.json,[clock["port"] for clock in d["clocks"]])
CHANNEL_FILES := $(call json,designs/dlc_channel.json,d["files"])
CHANNEL_CLOCKS := $(call json,designs/dlc_channel.json,[clock["port"] for clock in d["clocks"]])
BENCH_TOP := $(call json,design.json,d["bench"]["top"])
BENCH_FILES := $(call json,design.json,d["bench"]["files"])
BENCH_INCLUDES := $(call json,design.json,d["inc"] + d["bench"]["inc"])
BENCH_PERIOD := $(call json,design.json,d["clocks"][0]["period_ns"])

# PDK
# Flops map to DFFHQN, which the layout swaps for its scan twin SDFH, so flops
# without a twin are barred. Flops and clock gates come from LVT alone.
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM)/lib/NLDM
SLOW_LIBERTY := $(foreach vt,LVT RVT SLVT, \
	$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBERTY := $(LIBERTY_DIR)/fakeram_256x128.lib
DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDF* \
	*DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL \
	*x1p*_ASAP7* *xp*_ASAP7*

# CONTENT STAMPS
# A stage's stamp holds a hash of its input files and settings. It is rewritten
# only when that hash changes, so a stage is redone for new content, never for
# a new date alone.
# $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(strip $(2))'; cat $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all ci tables lint bench model synth synth-channel synth-top equiv equiv-channel equiv-top \
	early early-channel early-top clean-synth FORCE
FORCE:

all: tables lint synth

# THE TEST COMMAND
# Two groups that share no output run side by side, each in a make of its own
# with its log in build/ci: the checks of the models and the RTL with the
# function sign-off, and the layout with all that reads it. The layout group
# runs three recipes at a time, so that the early sign-off of a placed level
# overlaps its routing and the checks of the routed levels overlap each
# other. Thread counts stay pinned in each recipe (sign-off runs and
# simulations 3, the rest 4), so the groups ask for at most 18 threads while
# both function runs go and 15 after the partition's has ended. The log of a group that fails is
# printed whole.
CI := build/ci
CI_GROUPS := rtl layout
CI_JOBS_rtl := 1
CI_JOBS_layout := 3

# $(call ci_group,GROUP) starts one group in the background and leaves its
# exit status and seconds in build/ci/GROUP.status
ci_group = { start=$$SECONDS; \
	$(MAKE) --no-print-directory -k -O -j $(CI_JOBS_$(1)) ci-$(1) > $(CI)/$(1).log 2>&1 && status=0 || status=$$?; \
	echo "$$status $$((SECONDS - start))" > $(CI)/$(1).status; } &

ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@echo "ci: groups $(CI_GROUPS) started, logs in $(CI)"
	@$(foreach group,$(CI_GROUPS),$(call ci_group,$(group))) wait
	@failed=0; for group in $(CI_GROUPS); do \
		if read -r status seconds < $(CI)/$$group.status && [ "$$status" = 0 ]; then \
			echo "ci: $$group passed in $$((seconds / 60)) min $$((seconds % 60)) s"; \
		else \
			echo "ci: $$group FAILED, its log follows"; cat $(CI)/$$group.log; failed=1; \
		fi; \
	done; \
	exit $$failed

.PHONY: ci-rtl ci-layout ci-measure
ci-rtl: tables refmodel codec lint bench bench-bad-copies reset-check signoff-function

# REFERENCE MODEL
refmodel:
	$(PYTHON) model/test_dlc_ref.py
	$(PYTHON) model/gen_vectors.py --check

# CODER AND DECODER UNIT BENCH
CODEC := build/codec
CODEC_FILES := rtl/dlc_code_pkg.sv rtl/dlc_tx_coder.sv rtl/dlc_rx_decoder.sv tests/dlc_codec_tb.sv

codec: $(CODEC)/passed

$(CODEC)/inputs.sha: FORCE
	$(call stamp,$(CODEC_FILES) tests/cases/coder.hex tests/cases/decoder.hex tools/tools.mk,$(SIM_VERSION))

$(CODEC)/passed: $(CODEC)/inputs.sha
	rm -rf $(CODEC)/build
	$(call bench_build,dlc_codec_tb,$(CODEC)/build,$(CODEC_FILES),) > $(CODEC)/build.log 2>&1
	$(CODEC)/build/dlc_codec_tb +seed=1 > $(CODEC)/run.log 2>&1 || true
	grep -v '^- ' $(CODEC)/run.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|%Error' $(CODEC)/run.log
	touch $@

# FUNCTION SIGN-OFF
# The sign-off command's own checks of the design file, the testbench on the
# RTL, its line and branch coverage and the locked limits, at both levels,
# and its mutants at the top, whose draw covers every module of the partition
# too. The partition's coverage counts its own modules alone. Each run has its
# own folder and log. The two runs go side by side, since the top's mutants
# set the length of the group; the target fails when either run fails, and
# prints both logs.
SIGNOFF_OUT := build/signoff
SIGNOFF_FUNCTION_TOP := signoff run signoff/dlc_top.toml -j $(SIGNOFF_THREADS) \
	--only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/dlc_top.function
SIGNOFF_FUNCTION_CHANNEL := signoff run signoff/dlc_channel.toml -j $(SIGNOFF_THREADS) \
	--only lock,design,bench,coverage --out $(SIGNOFF_OUT)/dlc_channel.function

signoff-function:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_FUNCTION_TOP) > $(SIGNOFF_OUT)/dlc_top.function.log 2>&1 & top=$$!; \
	$(SIGNOFF_FUNCTION_CHANNEL) > $(SIGNOFF_OUT)/dlc_channel.function.log 2>&1 & channel=$$!; \
	wait $$top && top_status=0 || top_status=$$?; \
	wait $$channel && channel_status=0 || channel_status=$$?; \
	cat $(SIGNOFF_OUT)/dlc_top.function.log $(SIGNOFF_OUT)/dlc_channel.function.log; \
	echo "function sign-off: dlc_top exit $$top_status, dlc_channel exit $$channel_status"; \
	test $$top_status = 0 && test $$channel_status = 0

.PHONY: refmodel codec signoff-function

# CODE TABLES
TABLES := build/tables

tables:
	@mkdir -p $(TABLES)
	$(PYTHON) model/gen_code_tables.py $(TABLES)/dlc_code_pkg.sv
	diff -u rtl/dlc_code_pkg.sv $(TABLES)/dlc_code_pkg.sv

# LINT
LINT := build/lint

lint: $(LINT)/passed

$(LINT)/inputs.sha: FORCE
	$(call stamp,$(TOP_FILES) tools/tools.mk tools/lint_cells.sv,$(SYNTH_VERSION))

$(LINT)/passed: $(LINT)/inputs.sha
	$(call lint_command,dlc_top,$(TOP_FILES)) 2>&1 | tee $(LINT)/lint.log
	touch $@

# TESTBENCH
BENCH := build/bench

# The project's own runs of the bench add checkers bound into the RTL. The
# sign-off bench leaves them out, since it must not reach inside the design.
BENCH_CHECKERS := tb/dlc_tx_fifo_check.sv

# The kit's SRAM model ORs each write into the old word. The bench uses a
# copy made at build time with a plain write, and the kit's own model of the
# clock gate cell.
KIT_MODELS := build/kit
SRAM_MODEL := $(PLATFORM)/verilog/fakeram_256x128.v
ICG_MODEL := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_MODELS ?= $(KIT_MODELS)/fakeram_256x128.v $(ICG_MODEL)

$(KIT_MODELS)/fakeram_256x128.v: $(SRAM_MODEL)
	@mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# Both groups of CI read the copy, so CI makes it before they start.
ci: $(KIT_MODELS)/fakeram_256x128.v

bench: $(BENCH)/passed

$(BENCH)/inputs.sha: $(KIT_MODELS)/fakeram_256x128.v FORCE
	$(call stamp,$(BENCH_MODELS) $(TOP_FILES) $(BENCH_FILES) $(BENCH_CHECKERS) tools/tools.mk,$(SIM_VERSION) $(BENCH_PERIOD))

$(BENCH)/$(BENCH_TOP): $(BENCH)/inputs.sha $(KIT_MODELS)/fakeram_256x128.v
	rm -rf $(BENCH)/build
	$(call bench_build,$(BENCH_TOP),$(BENCH)/build,$(BENCH_MODELS) $(TOP_FILES) $(BENCH_FILES) $(BENCH_CHECKERS),$(BENCH_INCLUDES)) > $(BENCH)/build.log 2>&1
	cp $(BENCH)/build/$(BENCH_TOP) $@

# Each entry of the bench's plusargs is one run. A run passes when its last
# line, before the simulator's closing report, is BENCH PASS and no line
# reports a failure.
$(BENCH)/passed: $(BENCH)/$(BENCH_TOP)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
		echo "run $$name"; \
		$(BENCH)/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD) > "$(BENCH)/$$name.log" 2>&1 || true; \
		if ! grep -v '^- ' "$(BENCH)/$$name.log" | tail -n 1 | grep -qx 'BENCH PASS' || \
			grep -q 'BENCH FAIL\|%Error' "$(BENCH)/$$name.log"; then \
			grep -m 5 'BENCH FAIL\|%Error' "$(BENCH)/$$name.log"; echo "run $$name failed"; exit 1; \
		fi; \
	done
	touch $@

# BAD COPIES
# Two checks of the bench are run on copies of the RTL that they must fail:
# flush: the transmit FIFO reports its flush done without the pointer
# compare, which only the FIFO's bound checker sees. The sign-off's mutant
# runs leave bound checkers out, so this mutant of its draw is run here.
# settle: the retry controller discards the capture without its six settle
# cycles, which the PHY model's bound on the fall of phy_train_req sees.
# Each copy runs the retrain run, whose late bursts meet the flush.
BAD_COPIES := build/bench_bad
BAD_COPY_NAMES := flush settle
BAD_COPY_RUN := +test=retrain
BAD_FILE_flush := rtl/dlc_tx_fifo.sv
BAD_EDIT_flush := s/assign flush_done = done_mc \&\& write_gray == read_gray_mc;/assign flush_done = done_mc \&\& 1'b1;/
BAD_MESSAGE_flush := flush_done high before the read side has taken or dropped every entry
BAD_FILE_settle := rtl/dlc_retry_ctrl.sv
BAD_EDIT_settle := s/state_next = S_SETTLE;/state_next = S_DISCARD;/
BAD_MESSAGE_settle := after phy_train_done rose, sooner than 9 clk_mc cycles

.PHONY: bench-bad-copies
bench-bad-copies: $(foreach name,$(BAD_COPY_NAMES),$(BAD_COPIES)/$(name)/passed)

$(BAD_COPIES)/%/inputs.sha: $(KIT_MODELS)/fakeram_256x128.v FORCE
	$(call stamp,$(BENCH_MODELS) $(TOP_FILES) $(BENCH_FILES) $(BENCH_CHECKERS) tools/tools.mk Makefile,$(SIM_VERSION) $(BENCH_PERIOD) $*)

# The copy must differ from the RTL, the run must print the check's message
# and must not end in BENCH PASS.
$(BAD_COPIES)/%/passed: $(BAD_COPIES)/%/inputs.sha
	rm -rf $(@D)/build $(@D)/rtl && mkdir -p $(@D)/rtl
	sed "$(BAD_EDIT_$*)" $(BAD_FILE_$*) > $(@D)/rtl/$(notdir $(BAD_FILE_$*))
	! cmp -s $(BAD_FILE_$*) $(@D)/rtl/$(notdir $(BAD_FILE_$*))
	$(call bench_build,$(BENCH_TOP),$(@D)/build,$(BENCH_MODELS) \
		$(patsubst $(BAD_FILE_$*),$(@D)/rtl/$(notdir $(BAD_FILE_$*)),$(TOP_FILES)) \
		$(BENCH_FILES) $(BENCH_CHECKERS),$(BENCH_INCLUDES)) > $(@D)/build.log 2>&1
	$(@D)/build/$(BENCH_TOP) $(BAD_COPY_RUN) +period_ns=$(BENCH_PERIOD) > $(@D)/run.log 2>&1 || true
	grep -m 3 '$(BAD_MESSAGE_$*)' $(@D)/run.log
	! grep -v '^- ' $(@D)/run.log | tail -n 1 | grep -qx 'BENCH PASS'
	touch $@

# SYNTHESIS
CHANNEL_SYNTH := build/dlc_channel/synth
TOP_SYNTH := build/dlc_top/synth
CHANNEL_PARAMETERS ?=
CHANNEL_VIEW := build/dlc_channel/views/dlc_channel_slow.lib
CHANNEL_VIEWS_DONE := $(abspath build/dlc_channel/views/abstract.done)
TOP_MACROS := $(SRAM_LIBERTY) $(CHANNEL_VIEW)
SYNTH_SETTINGS = $(SYNTH_VERSION) $(SLOW_LIBERTY) $(DONT_USE)

synth: synth-channel synth-top
synth-channel: $(CHANNEL_SYNTH)/dlc_channel.v
synth-top: $(TOP_SYNTH)/dlc_top.v

$(CHANNEL_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(CHANNEL_FILES) $(wildcard constraints/dlc_channel*.sdc) tools/tools.mk tools/synth.tcl,$(SYNTH_SETTINGS) $(CHANNEL_PARAMETERS))

$(CHANNEL_SYNTH)/dlc_channel.v: $(CHANNEL_SYNTH)/inputs.sha
	$(call synth_command,dlc_channel,$(@D),constraints/dlc_channel.sdc,$(CHANNEL_FILES),,,$(CHANNEL_PARAMETERS)) 2>&1 | tee $(@D)/synth.log

# The top takes the partition as a black box with the timing view of its
# final layout, so the partition is laid out first.
# The top's skid registers, response FIFO and side ring are wide enabled
# registers, so the top takes inferred clock gates and the partition does not.
TOP_CLOCK_GATE := ICGx1_ASAP7_75t_L

$(TOP_SYNTH)/inputs.sha: $(CHANNEL_VIEWS_DONE) FORCE
	$(call stamp,$(TOP_FILES) $(wildcard constraints/dlc_top*.sdc) tools/tools.mk tools/synth.tcl $(TOP_MACROS),$(SYNTH_SETTINGS) $(TOP_CLOCK_GATE))

$(TOP_SYNTH)/dlc_top.v: $(TOP_SYNTH)/inputs.sha
	$(call synth_command,dlc_top,$(@D),constraints/dlc_top.sdc,$(TOP_FILES),dlc_channel,$(TOP_MACROS),,$(TOP_CLOCK_GATE)) 2>&1 | tee $(@D)/synth.log

clean-synth:
	rm -rf $(CHANNEL_SYNTH) $(TOP_SYNTH)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
CHANNEL_EQUIV := $(CHANNEL_SYNTH)/equiv
TOP_EQUIV := $(TOP_SYNTH)/equiv

equiv: equiv-channel equiv-top
equiv-channel: $(CHANNEL_EQUIV)/passed
equiv-top: $(TOP_EQUIV)/passed

$(CHANNEL_EQUIV)/inputs.sha: $(CHANNEL_SYNTH)/dlc_channel.v FORCE
	$(call stamp,$< $(CHANNEL_FILES) tools/tools.mk tools/equiv_job.sh,$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_WALL_SECONDS))

$(CHANNEL_EQUIV)/passed: $(CHANNEL_EQUIV)/inputs.sha
	rm -rf $(@D)/in && mkdir -p $(@D)/in
	$(call equiv_reference,dlc_channel,$(@D)/in/ref.v,$(CHANNEL_FILES),,) > $(@D)/reference.log 2>&1
	cp -r $(CHANNEL_SYNTH)/dlc_channel.v $(CHANNEL_SYNTH)/stages $(@D)/in/
	cd $$(realpath $(@D)) && $(call equiv_job,dlc_channel,$(CHANNEL_CLOCKS),) && \
		/usr/bin/time -f 'wall %e s' -o time.txt $(equiv_command)
	cat $(@D)/time.txt
	touch $@

$(TOP_EQUIV)/inputs.sha: $(TOP_SYNTH)/dlc_top.v FORCE
	$(call stamp,$< $(TOP_FILES) tools/tools.mk tools/equiv_job.sh,$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_WALL_SECONDS))

$(TOP_EQUIV)/passed: $(TOP_EQUIV)/inputs.sha
	rm -rf $(@D)/in && mkdir -p $(@D)/in
	$(call equiv_reference,dlc_top,$(@D)/in/ref.v,$(TOP_FILES),dlc_channel,$(SRAM_LIBERTY)) > $(@D)/reference.log 2>&1
	cp -r $(TOP_SYNTH)/dlc_top.v $(TOP_SYNTH)/stages $(@D)/in/
	cd $$(realpath $(@D)) && $(call equiv_job,dlc_top,$(TOP_CLOCKS),$(SRAM_LIBERTY)) && \
		/usr/bin/time -f 'wall %e s' -o time.txt $(equiv_command)
	cat $(@D)/time.txt
	touch $@

# EARLY SIGN-OFF
# Constraints against each level's synthesized netlist, before layout.
EARLY := build/signoff

early: early-channel early-top

early-channel: $(CHANNEL_SYNTH)/dlc_channel.v
	signoff run signoff/dlc_channel.toml -j $(SIGNOFF_THREADS) --early $< --out $(EARLY)/dlc_channel.early

early-top: $(TOP_SYNTH)/dlc_top.v
	signoff run signoff/dlc_top.toml -j $(SIGNOFF_THREADS) --early $< --out $(EARLY)/dlc_top.early

# PROTOCOL MODELS
model:
	$(MAKE) -C model THREADS=$(THREADS)

# LAYOUT
-include flow/layout.mk

# The layout reads the netlists, so synthesis comes first.
ifdef CB
$(CB)/floorplan.stamp: $(CHANNEL_SYNTH)/dlc_channel.v
$(TB)/floorplan.stamp: $(TOP_SYNTH)/dlc_top.v
endif

# EARLY SIGN-OFF ON THE PLACED LAYOUTS
# The constraints and taps of each level, on the DEF that its placement
# wrote, once the scan chains are stitched. This follows the layout's
# include, whose folders it names.
.PHONY: early-placed early-placed-channel early-placed-top
early-placed: early-placed-channel early-placed-top

early-placed-channel: $(CB)/place.done
	signoff run signoff/dlc_channel.toml -j $(SIGNOFF_THREADS) --early $(CR)/3_place.def \
		--out $(SIGNOFF_OUT)/dlc_channel.early_placed

early-placed-top: $(TB)/place.done
	signoff run signoff/dlc_top.toml -j $(SIGNOFF_THREADS) --early $(TR)/3_place.def \
		--out $(SIGNOFF_OUT)/dlc_top.early_placed

# LAYOUT GROUP OF CI
# The measurements read the layout's results where they lie, so CI starts
# them once both levels are finished.
ci-layout: synth layout layout-check early-placed route-check equiv-layout scan-sim ci-measure

ci-measure: $(CB)/final.done $(TB)/final.done
	$(MAKE) --no-print-directory measure

# EQUIVALENCE OF THE LAYOUT NETLISTS
# This follows the layout's include, whose folders it names. The layout
# netlist carries the scan chains that the RTL leaves to the layout, so the
# proof holds scan_en low and takes scan_out, which the RTL ties low, off both
# sides. The registers keep their names, so the synthesis stages still guide
# the search. EQUIV_STAGE=3_place proves the placed netlists.
SCAN_OUTPUTS := scan_out
EQUIV_STAGE ?= 6_final
CHANNEL_PLACED_EQUIV := build/dlc_channel/equiv_$(EQUIV_STAGE)
TOP_PLACED_EQUIV := build/dlc_top/equiv_$(EQUIV_STAGE)

# The placed databases are written as netlists without their physical cells.
placed_netlist = $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_FLOW)/write_netlist.tcl

$(CR)/3_place.v: $(CB)/place.done flow/write_netlist.tcl
	ODB_FILE=$(CR)/3_place.odb NETLIST_FILE=$@ $(placed_netlist) > $(CB)/write_netlist.log 2>&1

$(TR)/3_place.v: $(TB)/place.done flow/write_netlist.tcl
	ODB_FILE=$(TR)/3_place.odb NETLIST_FILE=$@ $(placed_netlist) > $(TB)/write_netlist.log 2>&1

# The finish stage writes the final netlists.
$(CR)/6_final.v: $(CB)/final.done ;
$(TR)/6_final.v: $(TB)/final.done ;

.PHONY: equiv-layout equiv-layout-channel equiv-layout-top
equiv-layout: equiv-layout-channel equiv-layout-top
equiv-layout-channel: $(CHANNEL_PLACED_EQUIV)/passed
equiv-layout-top: $(TOP_PLACED_EQUIV)/passed

$(CHANNEL_PLACED_EQUIV)/inputs.sha: $(CR)/$(EQUIV_STAGE).v $(CHANNEL_SYNTH)/dlc_channel.v FORCE
	$(call stamp,$(CR)/$(EQUIV_STAGE).v $(CHANNEL_SYNTH)/dlc_channel.v $(CHANNEL_FILES) \
		tools/tools.mk tools/equiv_placed.mk tools/equiv_job.sh tools/equiv_netlist.py, \
		$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_WALL_SECONDS) $(SCAN_OUTPUTS))

$(CHANNEL_PLACED_EQUIV)/passed: $(CHANNEL_PLACED_EQUIV)/inputs.sha
	rm -rf $(@D)/in && mkdir -p $(@D)/in
	$(call equiv_placed_reference,dlc_channel,$(@D)/in/ref.v,$(CHANNEL_FILES),,,$(SCAN_OUTPUTS)) \
		> $(@D)/reference.log 2>&1
	$(call equiv_placed_netlist,$(CR)/$(EQUIV_STAGE).v,$(@D)/in/dlc_channel.v,$(SCAN_OUTPUTS))
	cp -r $(CHANNEL_SYNTH)/stages $(@D)/in/
	cd $$(realpath $(@D)) && $(call equiv_job,dlc_channel,$(CHANNEL_CLOCKS),) && \
		/usr/bin/time -f 'wall %e s' -o time.txt $(equiv_command)
	cat $(@D)/time.txt
	touch $@

$(TOP_PLACED_EQUIV)/inputs.sha: $(TR)/$(EQUIV_STAGE).v $(TOP_SYNTH)/dlc_top.v FORCE
	$(call stamp,$(TR)/$(EQUIV_STAGE).v $(TOP_SYNTH)/dlc_top.v $(TOP_FILES) \
		tools/tools.mk tools/equiv_placed.mk tools/equiv_job.sh tools/equiv_netlist.py, \
		$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_WALL_SECONDS) $(SCAN_OUTPUTS))

$(TOP_PLACED_EQUIV)/passed: $(TOP_PLACED_EQUIV)/inputs.sha
	rm -rf $(@D)/in && mkdir -p $(@D)/in
	$(call equiv_placed_reference,dlc_top,$(@D)/in/ref.v,$(TOP_FILES),dlc_channel,$(SRAM_LIBERTY),$(SCAN_OUTPUTS)) \
		> $(@D)/reference.log 2>&1
	$(call equiv_placed_netlist,$(TR)/$(EQUIV_STAGE).v,$(@D)/in/dlc_top.v,$(SCAN_OUTPUTS))
	cp -r $(TOP_SYNTH)/stages $(@D)/in/
	cd $$(realpath $(@D)) && $(call equiv_job,dlc_top,$(TOP_CLOCKS),$(SRAM_LIBERTY)) && \
		/usr/bin/time -f 'wall %e s' -o time.txt $(equiv_command)
	cat $(@D)/time.txt
	touch $@

# SCAN AND RESET CHECKS
include tools/sim_netlist.mk
include tests/tests.mk

# MEASUREMENTS
include flow/measure.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# SIGN-OFF OF BOTH LEVELS
include flow/signoff.mk
