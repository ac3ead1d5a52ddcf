# COMMON
export DESIGN_NAME = dlc_channel
export DESIGN_NICKNAME = dlc_channel
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SDC_FILE = $(LAYOUT_SDC)
export NUM_CORES = $(LAYOUT_THREADS)
export SKIP_REPORT_METRICS = 1

# Flops and clock buffers stay LVT, and DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* \
	*DF*_ASAP7_75t_R *DF*_ASAP7_75t_SL

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYERS_VERTICAL = M3 M5

# FLOORPLAN
include $(LAYOUT_DIR)/floorplan.mk
export FLOORPLAN_UTILIZATION = 0.68
# The core holds the routed cells and taps at 68%. At the first outline so
# derived (layout L3b) they took 12,031 um2, 8.25% over the scan-swapped netlist.
export FLOORPLAN_MARGIN = 0.0825
export FLOORPLAN_ASPECT = 2.0

# Wire-load timing before placement is far off, so the netlist is left as
# synthesized (its buffers removed) until the timing-driven placer sees wires.
export REMOVE_ABC_BUFFERS = 1

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/channel_floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_channel.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

export CHANNEL_PHY_BUSES = phy_tx_data phy_rx_data
export CHANNEL_CORE_BUSES = req_wdata replay_rdata rsp_rdata
export CHANNEL_PINS_PER_GROUP = 9
export CHANNEL_BITS_PER_PIN = 16
export CHANNEL_MIDDLE_WIDTH = 22
export CHANNEL_SLICE_STAGES = 4
export CHANNEL_TRACE_FANOUT = 40
export CHANNEL_PORT_DEPTH = 3
export CHANNEL_REGION_DENSITY = 0.7

export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CHAINS = clk_mc clk_mc clk_mc clk_mc clk_mc clk_mc rclk pclk
export SCAN_FIRST_BIT = 0
export SCAN_ASYNC_PORTS = rst_n prst_n rrst_n phy_train_done
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_SYNCHRONOUS =

# PLACE
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_REPAIR_TNS = 100
export PLACE_REPAIR_MARGIN = 0

# CTS
# From the tree on, the flow repairs the slow and the fast corner together.
export CORNERS = $(LAYOUT_CORNERS)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# SLVT buffers keep the tree inside its 280 ps, and the skew bound leaves
# room in the partition's 60 ps for routing.
export CTS_ARGS = -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
	-root_buf BUFx24_ASAP7_75t_SL -max_skew 30 -max_sink_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# At the 68% outline one gated branch came out 25 ps late, so the tree is
# evened out once before repair.
export TREE_BALANCE_TCL = $(LAYOUT_TREE_HOOK)
export FORWARDED_CLOCKS = pclk:tclk_out
# With the chains on their leaf nets (layout L3a), 5 ps saved 12 of 4,205 hold
# buffers and left 1 ps less hold at FF after routing, so 10 ps stays.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The last hold misses are mended on the routed database, each corner in a
# session of its own, since with both corners loaded the forwarded clocks'
# latency mixes them.
export ECO_CORNERS = BC WC
export ECO_HOLD_MARGIN = 0

# FINISH
export GDS_ALLOW_EMPTY = fakeram.*
