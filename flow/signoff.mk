# SIGN-OFF OF BOTH LEVELS
# A step runs even when one before it has failed, so that one run shows every
# verdict, and the target fails at the end. Only the verdict SIGNOFF PASS
# passes a level, since OPEN and PARTIAL also exit 0.
# The top's run reads the partition's report (its verdict and its power), so
# the partition runs first and the top after it. The own checks run beside
# them, since they read only the layouts.
SIGNOFF_JOBS ?= 8
SIGNOFF_JOBS_dlc_channel ?= $(SIGNOFF_JOBS)
SIGNOFF_JOBS_dlc_top ?= $(SIGNOFF_JOBS)
SIGNOFF_RUN_FLAGS = --record
# The release bars compare a run's figures with the committed record, and
# refuse to run with --record, so a release check is a run of its own, made
# after the record of the same layouts is written.
RELEASE_LEVELS ?= dlc_channel dlc_top
SIGNOFF_STEPS := $(SIGNOFF_OUT)/steps
RELEASE_STEPS := $(SIGNOFF_OUT)/release_steps
SIGNOFF_COMMIT := $(shell git describe --always --dirty --abbrev=7)
SIGNOFF_RUN = $(or $(RUN),$(SIGNOFF_COMMIT))
comma := ,

# Steps call make through this name, so that make -n prints them and runs
# nothing. After the layout steps the finished stages are taken as they are,
# so that a failed layout is not started again by every later step.
SIGNOFF_MAKE = $(MAKE) --no-print-directory
LAYOUT_SETTLED = -o $(CB)/final.done -o $(ABSTRACT)/abstract.done -o $(TB)/final.done

# $(call signoff_step,FOLDER,NAME,COMMAND) runs one step into NAME.log and
# keeps its exit status in NAME.status
signoff_step = echo "$(2): $(3)" && \
	if $(3) > $(1)/$(2).log 2>&1; then echo 0; else echo $$?; fi > $(1)/$(2).status && \
	echo "$(2): exit $$(cat $(1)/$(2).status), $$(grep -v '^ *$$' $(1)/$(2).log | tail -n 1)"

signoff_summary = $(PYTHON) flow/signoff_summary.py --title "$(1)" --steps $(2) \
	$(addprefix --step ,$(3)) $(addprefix --verdict ,$(4))

# PARTS
# SIGNOFF_PARTS=own runs only the project's own checks and the views on the
# layouts as they are.
SIGNOFF_PARTS ?= layout signoff own views
SIGNOFF_PART_layout := layout-dlc_channel layout-dlc_top
SIGNOFF_PART_signoff := signoff-dlc_channel signoff-dlc_top
SIGNOFF_PART_own := bench bench-bad-copies measure scan-sim reset-check route-check skew-report handoff
SIGNOFF_PART_views := handoff-timing
SIGNOFF_STEP_NAMES = $(foreach part,$(SIGNOFF_PARTS),$(SIGNOFF_PART_$(part)))
signoff_part = $(if $(filter $(1),$(SIGNOFF_PARTS)),$(2))

.PHONY: signoff release-check
.NOTPARALLEL: signoff release-check

signoff:
	rm -rf $(SIGNOFF_STEPS) $(SIGNOFF_OUT)/summary.txt && mkdir -p $(SIGNOFF_STEPS)

# layouts
	$(call signoff_part,layout,$(call signoff_step,$(SIGNOFF_STEPS),layout-dlc_channel,\
		$(SIGNOFF_MAKE) layout-channel-final layout-abstract))
	$(call signoff_part,layout,$(call signoff_step,$(SIGNOFF_STEPS),layout-dlc_top,\
		$(SIGNOFF_MAKE) -o $(CB)/final.done -o $(ABSTRACT)/abstract.done layout-top-final))

# sign-off runs and own checks
# The levels' runs, one after the other, and the chain of own checks go side
# by side; the own checks read the layouts and write nothing that a run reads.
	( true; $(call signoff_part,signoff,$(call signoff_step,$(SIGNOFF_STEPS),signoff-dlc_channel,\
		signoff run signoff/dlc_channel.toml -j $(SIGNOFF_JOBS_dlc_channel) $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_OUT)/dlc_channel); \
		$(call signoff_step,$(SIGNOFF_STEPS),signoff-dlc_top,\
		signoff run signoff/dlc_top.toml -j $(SIGNOFF_JOBS_dlc_top) $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_OUT)/dlc_top)) ) & \
	( true; $(call signoff_part,own,for step in $(SIGNOFF_PART_own); do \
		$(call signoff_step,$(SIGNOFF_STEPS),$$step,$(SIGNOFF_MAKE) $(LAYOUT_SETTLED) $$step \
			RUN=$(SIGNOFF_RUN) $(call signoff_part,layout,LAYOUT_COMMIT=$(SIGNOFF_COMMIT))); \
	done) ) & \
	wait

# hand-off views against the top's run
# The views that the own checks wrote are timed without the sign-off
# command's files and compared with the run that has just ended.
	$(call signoff_part,views,$(call signoff_step,$(SIGNOFF_STEPS),handoff-timing,\
		$(SIGNOFF_MAKE) $(LAYOUT_SETTLED) handoff-timing SIGNOFF_TOP_OUT=$(SIGNOFF_OUT)/dlc_top))

# bad input
# The summary must fail a level whose run ended in SIGNOFF OPEN with exit 0.
	rm -rf $(SIGNOFF_STEPS)/open && mkdir -p $(SIGNOFF_STEPS)/open
	printf 'FAIL  ir  listed in signoff/pending\nSIGNOFF OPEN dlc_top: 30 passed; open: ir\n' \
		> $(SIGNOFF_STEPS)/open/signoff-dlc_top.log
	echo 0 > $(SIGNOFF_STEPS)/open/signoff-dlc_top.status
	! $(call signoff_summary,bad input,$(SIGNOFF_STEPS)/open,signoff-dlc_top,signoff-dlc_top) \
		--summary $(SIGNOFF_STEPS)/open/summary.txt > /dev/null
	grep -q '^signoff-dlc_top  FAIL  SIGNOFF OPEN dlc_top: .*, exit 0, not a pass' $(SIGNOFF_STEPS)/open/summary.txt

	$(call signoff_summary,make signoff at $(SIGNOFF_COMMIT)$(comma) run $(SIGNOFF_RUN)$(comma) parts $(SIGNOFF_PARTS)$(comma) flags $(SIGNOFF_RUN_FLAGS),\
		$(SIGNOFF_STEPS),$(SIGNOFF_STEP_NAMES),$(filter signoff-%,$(SIGNOFF_STEP_NAMES))) --summary $(SIGNOFF_OUT)/summary.txt

# RELEASE
# The sign-off command's release bars at each level, on the layouts as they
# are, each run in a folder of its own.
# The top's run counts the partition as judged, and with its power, only
# from the partition's own whole run in build/signoff (run S3r1 failed
# levels and record without it), so the check stops at once when that run
# is missing or did not pass. The guard must also fail on a missing report.
PARTITION_RUN_REPORT := build/signoff/dlc_channel/report.json
release-check:
	rm -rf $(RELEASE_STEPS) $(SIGNOFF_OUT)/release_summary.txt && mkdir -p $(RELEASE_STEPS)
	! $(PYTHON) flow/check_partition_run.py $(RELEASE_STEPS)/no_such_report.json 2> /dev/null
	$(if $(filter dlc_top,$(RELEASE_LEVELS)),$(PYTHON) flow/check_partition_run.py $(PARTITION_RUN_REPORT))
	for level in $(RELEASE_LEVELS); do \
		$(call signoff_step,$(RELEASE_STEPS),release-$$level,signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) \
			--release --out $(SIGNOFF_OUT)/$$level.release); \
	done
	$(call signoff_summary,make release-check at $(SIGNOFF_COMMIT),$(RELEASE_STEPS),$(addprefix release-,$(RELEASE_LEVELS)),$(addprefix release-,$(RELEASE_LEVELS))) \
		--summary $(SIGNOFF_OUT)/release_summary.txt
