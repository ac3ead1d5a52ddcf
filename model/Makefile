BUILD   ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2
LIMIT   ?= 300

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -std=c11 -O2 -mcx16

MODELS  := dlc_messages dlc_window

# Each model uses THREADS cores, so the models run one after the other.
.NOTPARALLEL:
.SECONDARY:

.PHONY: all check tools mutants clean $(MODELS)

all: check

check: $(MODELS)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, install it with apt-get install rumur"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }

$(BUILD) $(BUILD)/mutants:
	mkdir -p $@

# VERIFIERS
$(BUILD)/%.c: %.m | tools $(BUILD)
	$(RUMUR) --threads $(THREADS) --colour off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 and reports no error within
# LIMIT seconds. The log keeps the full trace of a failure.
define verify
	@echo "$(1): checking, limit $(LIMIT) s"
	@start=$$(date +%s); \
	status=0; timeout $(LIMIT) $(2) > $(3) 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): FAIL, timed out after $(LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(3); then \
	  grep -A 2 "error trace for the error\|not hit\|violated" $(3) | head -20; \
	  echo "$(1): FAIL after $$seconds s, trace in $(3)"; exit 1; \
	fi; \
	grep "states, " $(3); \
	echo "$(1): PASS in $$seconds s"
endef

$(MODELS): %: $(BUILD)/%.verifier
	$(call verify,$@,$<,$(BUILD)/$@.log)

# SEEDED FAULTS
# Each fault is applied to a copy of its model with sed, and the run must
# fail with the given message. A fault that no longer applies is an error.
early_resume.model  := dlc_messages
early_resume.sed    := s/ & phy_state != DONE & capture_on/ \& phy_state != DONE/
early_resume.expect := read data differ from the last write

no_discard.model    := dlc_messages
no_discard.sed      := /^rule "discard capture after train_done"/,/^end;/s/^  ClearCapture();/  -- kept/
no_discard.expect   := answer with no command outstanding

unbounded_wait.model  := dlc_messages
unbounded_wait.sed    := s/^  state = WAIT_LOW | state = TRAIN | state = WAIT_FALL/  state = TRAIN | state = WAIT_FALL/
unbounded_wait.expect := liveness property "progress" violated

no_war_stall.model  := dlc_messages
no_war_stall.sed    := s/ & !ReadWaiting(a)//
no_war_stall.expect := read data differ from the last write

stale_done.model    := dlc_messages
stale_done.sed      := s/^  state = WAIT_LOW & phy_state != DONE & tx_count = 0/  state = WAIT_LOW \& tx_count = 0/
stale_done.expect   := train_req raised while train_done is high

few_slots.model     := dlc_messages
few_slots.sed       := s/^  SLOTS: 2; /  SLOTS: 1; /
few_slots.expect    := replay slot taken while owned

read_bypass_only.model  := dlc_window
read_bypass_only.sed    := s/^    bypass\[k\].valid & Conflicts/    r.kind = READ \& bypass[k].valid \& Conflicts/
read_bypass_only.expect := request passes an unverified entry to its address

short_bypass.model  := dlc_window
short_bypass.sed    := s/^  return exists k: 0..1 do/  return exists k: 0..0 do/
short_bypass.expect := request passes an unverified entry to its address

older_bypass.model  := dlc_window
older_bypass.sed    := s/^  return exists k: 0..1 do/  return exists k: 1..1 do/
older_bypass.expect := request passes an unverified entry to its address

sticky_bypass.model  := dlc_window
sticky_bypass.sed    := s/^    bypass\[1\] := bypass\[0\];/    if take then bypass[1] := bypass[0]; end;/;s/^    bypass\[0\] := taken;/    if take then bypass[0] := taken; end;/
sticky_bypass.expect := liveness property "window drains" violated

late_retire.model   := dlc_window
late_retire.sed     := s/^    retire := count > 0 & done > 0 & /    retire := count > 0 \& done > 1 \& /
late_retire.expect  := liveness property "window drains" violated

head_reissue.model  := dlc_window
head_reissue.sed    := s/^  line\[line_count\] := Slot(done + sent);/  line[line_count] := Slot(sent);/
head_reissue.expect := invariant "line holds the entries sent, oldest first" failed

ready_in_reissue.model  := dlc_window
ready_in_reissue.sed    := s/^    ready := !next_stage\[1\].valid & control = RUN;/    ready := !next_stage[1].valid;/
ready_in_reissue.expect := invariant "no replay read while req_ready is high" failed

ready_from_stage.model  := dlc_window
ready_from_stage.sed    := s/^    ready := !next_stage\[1\].valid & /    ready := !stage[1].valid \& /
ready_from_stage.expect := request stage overflows

single_entry.model  := dlc_window
single_entry.sed    := s/^    ready := !next_stage\[1\].valid & /    ready := !next_stage[0].valid \& /
single_entry.expect := cover "takes in two cycles running, a request waiting and req_ready high" not hit

MUTANTS := early_resume no_discard unbounded_wait no_war_stall stale_done few_slots \
           read_bypass_only short_bypass older_bypass sticky_bypass late_retire head_reissue \
           ready_in_reissue ready_from_stage single_entry

define mutant
	@echo "$(1): seeded into $($(1).model)"
	@sed -e '$($(1).sed)' $($(1).model).m > $(BUILD)/mutants/$(1).m
	@! cmp -s $($(1).model).m $(BUILD)/mutants/$(1).m || { echo "$(1): FAIL, fault does not apply"; exit 1; }
	@$(RUMUR) --threads $(THREADS) --colour off --output $(BUILD)/mutants/$(1).c $(BUILD)/mutants/$(1).m > /dev/null
	@$(CC) $(CFLAGS) -o $(BUILD)/mutants/$(1) $(BUILD)/mutants/$(1).c -lpthread
	@status=0; timeout $(LIMIT) $(BUILD)/mutants/$(1) > $(BUILD)/mutants/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, timed out"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -qF '$($(1).expect)' $(BUILD)/mutants/$(1).log; then \
	  echo "$(1): FAIL, expected: $($(1).expect)"; exit 1; \
	fi; \
	echo "$(1): caught, $($(1).expect)"

endef

mutants: tools | $(BUILD)/mutants
	$(foreach m,$(MUTANTS),$(call mutant,$(m)))

clean:
	rm -rf $(BUILD)
