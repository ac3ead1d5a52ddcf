# EQUIVALENCE OF PLACED NETLISTS
# Kept apart from tools.mk, whose content stamps synthesis and lint.

# $(call equiv_placed_reference,TOP,OUTPUT,FILES,BLACK_BOXES,MACROS,REMOVED_PORTS)
equiv_placed_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBERTY) $(5)) \
	$(addprefix --blackbox ,$(4)) $(addprefix --remove-port ,$(6)) --threads $(THREADS) \
	--findings $(2).findings -o $(2) $(3)

# $(call equiv_placed_netlist,NETLIST,OUTPUT,REMOVED_PORTS) copies the netlist without those outputs
equiv_placed_netlist = $(PYTHON) tools/equiv_netlist.py $(1) $(2) $(3)
