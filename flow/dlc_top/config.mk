# COMMON
export DESIGN_NAME = dlc_top
export DESIGN_NICKNAME = dlc_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SDC_FILE = $(LAYOUT_SDC)
export NUM_CORES = $(LAYOUT_THREADS)
export SKIP_REPORT_METRICS = 1

# Flops and clock buffers stay LVT, and DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* \
	*DF*_ASAP7_75t_R *DF*_ASAP7_75t_SL
# The R flavour's delay cells give a ps of hold for about half the area and
# power of a buffer. They are freed for the hold repair after the tree
# alone: free from the start, the resizer made one the output buffer of
# each forwarded clock at the top (33 ps in place of 11 ps in layout L8),
# and every transmit bit then needed hold delay behind it.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
	HB4xp67_ASAP7_75t_R

# The partition enters by its abstract: LEF of the routed block and the
# Liberty view of the session's corner. The SRAM has a typical view only.
PARTITION_VIEW_WC = slow
PARTITION_VIEW_TC = typical
PARTITION_VIEW_BC = fast
export ADDITIONAL_LEFS = $(LAYOUT_ABSTRACT)/dlc_channel.lef $(PLATFORM_DIR)/lef/$(LAYOUT_SRAM).lef
export ADDITIONAL_LIBS = $(LAYOUT_ABSTRACT)/dlc_channel_$(PARTITION_VIEW_$(CORNER)).lib \
	$(PLATFORM_DIR)/lib/NLDM/$(LAYOUT_SRAM).lib

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYERS_VERTICAL = M3 M5

# FLOORPLAN
include $(LAYOUT_DIR)/floorplan.mk
export FLOORPLAN_UTILIZATION = 0.68
export FLOORPLAN_MARGIN = 0.15
export FLOORPLAN_CHANNEL = 10
export FLOORPLAN_CHANNEL_MAX = 12
export FLOORPLAN_SIDE = 10
export FLOORPLAN_SOUTH = 6
export FLOORPLAN_SRAM_GAP = 12
export FLOORPLAN_WRAPPER = 20
export FLOORPLAN_HALO = 2
export FLOORPLAN_NORTH_MIN = 40
export REMOVE_ABC_BUFFERS = 1

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/top_floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export TOP_PARTITION = dlc_channel
export TOP_PARTITION_INSTANCE = u_channel%d
export TOP_SRAM_OWNER = *u_port%d.*
export TOP_SRAM_PAIRS = *replay_lo*:*reorder_lo* *replay_hi*:*reorder_hi*
export TOP_CHANNEL_PORTS = sch%d_req_:req_ sch%d_rsp_:rsp_
export TOP_MIDDLE_WIDTH = 30

export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CHAINS = clk_mc clk_mc clk_mc clk_mc clk_mc clk_mc clk_mc clk_mc clk_mc clk_mc clk_cfg
export SCAN_FIRST_BIT = 32
export SCAN_ASYNC_PORTS = rst_n rst_cfg_n
export SCAN_SYNCHRONOUS = clk_mc clk_cfg
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L

# PLACE
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_REPAIR_TNS = 100
export PLACE_REPAIR_MARGIN = 0

# CTS
# From the tree on, the flow repairs the slow and the fast corner together,
# with the partition's and the SRAM's views in both.
export CORNERS = $(LAYOUT_CORNERS)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LAYOUT_ABSTRACT)/dlc_channel_slow.lib \
	$(PLATFORM_DIR)/lib/NLDM/$(LAYOUT_SRAM).lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LAYOUT_ABSTRACT)/dlc_channel_fast.lib \
	$(PLATFORM_DIR)/lib/NLDM/$(LAYOUT_SRAM).lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# The tree takes the partitions' own insertion from their views, so the top's
# registers and SRAMs are clocked at the partitions' leaf arrival.
export CTS_ARGS = -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
	-root_buf BUFx24_ASAP7_75t_SL -max_skew 40 -max_sink_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The scan chains are walked by their leaves' clock arrival at the fast
# corner, where shift hold binds, in bands of 2 ps.
export SCAN_ORDER_CORNER = BC
export SCAN_ORDER_BAND = 2
export ALIGNED_CLOCKS = clk_cfg:clk_mc
export ALIGN_BUFFER = BUFx4f_ASAP7_75t_SL
export ALIGN_TOLERANCE = 10
# Each SRAM leads the registers that launch into it (ps at FF), and the
# clk_cfg status registers lead their clk_mc sources.
export CLOCK_PLAN_SRAM = $(LAYOUT_SRAM)
export CLOCK_PLAN_SRAM_LEAD = 10 35
export CLOCK_PLAN_STATUS = clk_cfg clk_mc 10 20
export CLOCK_PLAN_STATUS_DRIVER = BUFx16f_ASAP7_75t_SL
# The top's hold repair lands on the D pins that the partitions' boundary
# paths share, so its margin is kept small: 8 ps (layout L12, 3,618 hold
# buffers; L10 with 5 ps had 3,947).
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# The repair here sees both corners in one session, where the forwarded
# clocks' latency mixes them, and its hold fixes piled up far beyond the ends
# that missed (884 cells for 40 ends in the partition, 3,783 for 77 at the
# top). It mends setup only, and the routed fix, one corner in each session,
# mends hold.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export GRT_HOLD_SLACK_MARGIN = -1000

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The last hold misses are mended on the routed database, each corner in a
# session of its own, since with both corners loaded the forwarded clocks'
# latency mixes them.
# A margin of 0 or more also pads every end that meets hold narrowly (3,418
# cells at the top's global route in layout L5), so the fix mends misses
# only.
# The typical corner has a session too. clk_cfg's registers arrive in two
# groups, the status registers on taps of the alignment chain and the rest
# after the tree, and the register that times the cfg_* inputs is taken
# at each corner. At TT it was a status register, and cfg_wdata[3] missed
# hold by 2.7 ps, while FF and SS met (run S4). The router's own session
# read that end 2.4 ps better, so the typical session gives each end under
# 6 ps a buffer (12 ends on layout L16). The repair's own margin of 6 ps
# there put in 917 cells.
export ECO_CORNERS = BC TC WC
export ECO_HOLD_MARGIN = -0.01
export ECO_HOLD_FLOOR = $(if $(filter TC,$(CORNER)),6,0)
# For the same reason every clk_cfg end gets the 6 ps at each corner. The
# status crossing u_port1.regs_crc_errors[0] to u_regs.crc_errors[16] met
# hold at FF by 3.8 ps here and by 0.07 ps at sign-off (run S5), and the
# hand-off views read it 2.8 ps better than sign-off.
export ECO_HOLD_CLOCK_FLOOR = clk_cfg 6
# Flat timing takes the scheduler inputs' reference from the mean over the
# partitions' registers too, 3.5 ps earlier at FF than the top's own (layout
# L12: u_port1.head_cmd[37] met hold by 2.8 ps alone and missed by 0.6 ps
# flat). The routed fix pads those inputs for 5 ps more than their budget.
# The typical session takes none, since its floor of 6 ps would then reach
# the scheduler inputs too (1,322 cells in a trial on L16 with the repair's
# margin at 6 ps).
export SCHEDULER_HOLD_ALLOWANCE = $(if $(filter TC,$(CORNER)),0,5)

# FINISH
export ADDITIONAL_GDS = $(LAYOUT_PARTITION_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
