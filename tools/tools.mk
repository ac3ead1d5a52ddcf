# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
PYTHON ?= python3

SYNTH_VERSION := $(shell $(SYNTH) --version)
SIM_VERSION := $(shell $(SIM) --version)
EQUIV_VERSION := $(shell $(EQUIV) --version)

# SYNTHESIS
# $(call synth_command,TOP,FOLDER,SDC,FILES,BLACK_BOXES,MACROS,PARAMETERS,CLOCK_GATE)
synth_command = $(SYNTH) tools/synth.tcl top $(1) out $(2) sdc $(3) files "$(4)" \
	black_boxes "$(5)" macros "$(6)" parameters "$(7)" clock_gate "$(8)" \
	libraries "$(SLOW_LIBERTY)" dont_use "$(DONT_USE)" threads $(THREADS)

# LINT
# $(call lint_command,TOP,FILES)
lint_command = $(SYNTH) lint --rules chip --top $(1) --ours tools/lint_cells.sv --empty-blackboxes \
	--threads $(THREADS) $(2)

# SIMULATION
# $(call bench_build,TOP,FOLDER,FILES,INCLUDE_FOLDERS)
bench_build = $(SIM) verilate --binary --timing -j $(THREADS) -Wno-fatal \
	--top-module $(1) --Mdir $(2) -o $(1) $(addprefix -I,$(4)) $(3)

# EQUIVALENCE
# $(call equiv_reference,TOP,OUTPUT,FILES,BLACK_BOXES,MACROS)
equiv_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBERTY) $(5)) \
	$(addprefix --blackbox ,$(4)) --threads $(THREADS) --findings $(2).findings -o $(2) $(3)

# $(call equiv_job,TOP,CLOCKS,MACROS) writes the job, in the folder where it runs
equiv_job = $(CURDIR)/tools/equiv_job.sh $(1) "$(2)" "$(SLOW_LIBERTY) $(3)" $(THREADS) $(EQUIV_WALL_SECONDS)
equiv_command = $(EQUIV) --config job.yaml
EQUIV_WALL_SECONDS ?= 3600
