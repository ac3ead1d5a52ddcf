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
# budgets (at_mean_arrival) from where the command is installed.
HANDOFF_SDC_PROCEDURES := /opt/signoff/sdc.tcl

HANDOFF_INPUTS := $(TOP_HANDOFF_GDS) $(TOP_HANDOFF_NETLIST) $(TOP_HANDOFF_SPEF) $(TOP_HANDOFF_DATABASE) \
	$(TOP_HANDOFF_FLOW_SDC) $(TOP_HANDOFF_SDC) $(HANDOFF_SDC_PROCEDURES) $(CHANNEL_HANDOFF_GDS) \
	$(CHANNEL_HANDOFF_NETLIST) $(CHANNEL_HANDOFF_SPEF) $(CHANNEL_HANDOFF_VIEWS)

# OUTPUTS
# Liberty views are named by corner: slow is SS, typical TT and fast FF.
HANDOFF_VIEWS := slow:WC typical:TC fast:BC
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
	--note "dlc_top.sdc sources $(HANDOFF_SDC_PROCEDURES), the sign-off command's port budget procedures, not part of the views"

# $(call handoff_copy,SOURCE,TARGET) copies one input and refuses an empty copy
handoff_copy = cp $(1) $(HANDOFF)/$(2) && test -s $(HANDOFF)/$(2)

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
	cp $(TOP_HANDOFF_SDC) $(HANDOFF)/dlc_top/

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
# The GDS check must fail on the top with the partition's cell emptied, and
# the manifest on an empty view.
	! $(PYTHON) flow/check_handoff_gds.py --top $(HANDOFF)/dlc_top/dlc_top.gds --partition $(HANDOFF)/dlc_channel/dlc_channel.gds \
		--partition-cell dlc_channel --instances 4 --abstract $(LAYOUT_SRAM):16 --strip dlc_channel \
		> $(HANDOFF_WORK)/gds_check_bad.txt
	grep -q 'holds no layout of dlc_channel' $(HANDOFF_WORK)/gds_check_bad.txt
	mkdir -p $(HANDOFF_WORK)/bad && touch $(HANDOFF_WORK)/bad/dlc_top_fast.lib
	! $(PYTHON) flow/handoff_manifest.py --root $(HANDOFF_WORK)/bad --manifest $(HANDOFF_WORK)/bad/MANIFEST \
		dlc_top_fast.lib > $(HANDOFF_WORK)/manifest_bad.txt
	grep -q 'dlc_top_fast.lib is empty' $(HANDOFF_WORK)/manifest_bad.txt

	$(PYTHON) flow/handoff_manifest.py --root $(HANDOFF) --manifest $(HANDOFF)/MANIFEST \
		$(HANDOFF_NOTES) $(HANDOFF_FILES)
	cat $(HANDOFF)/MANIFEST
