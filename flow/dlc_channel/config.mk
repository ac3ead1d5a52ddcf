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
# The R flavour's delay cells give a ps of hold for about half the area and
# power of a buffer. They are freed for the hold repair after the tree
# alone: free from the start, the resizer made one the output buffer of
# each forwarded clock at the top (33 ps in place of 11 ps in layout L8),
# and every transmit bit then needed hold delay behind it.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
	HB4xp67_ASAP7_75t_R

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
# room in the partition's 60 ps for routing. The root buffer is also the one
# behind each clock gate: as BUFx24 it stood at 143 of them in layout L11b
# against 5 in S3, and the clock network drew 0.23 mW more, so it is BUFx12f
# (layout L16: 1,203 clock buffers, none of them BUFx24).
export CTS_ARGS = -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
	-root_buf BUFx12f_ASAP7_75t_SL -max_skew 30 -max_sink_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The scan chains are walked by their leaves' clock arrival at the fast
# corner, where shift hold binds, in bands of 2 ps.
export SCAN_ORDER_CORNER = BC
export SCAN_ORDER_BAND = 2
# The core output launch registers stay where the tree puts them: clocked
# late on buffers of their own (layouts L10, L11a), they saved no hold
# buffers against L11b without them and cost up to 0.11 mW of clock power.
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
export ECO_CORNERS = BC WC
export ECO_HOLD_MARGIN = -0.01

# FINISH
export GDS_ALLOW_EMPTY = fakeram.*
