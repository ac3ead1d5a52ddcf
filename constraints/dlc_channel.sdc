# MODE
# The scan shift mode's file sets shift_mode and then reads this file.
if {[info exists shift_mode] && $shift_mode} {
  set clk_mc_period 4000.0
  set phy_clock_period 4000.0
  set clk_mc_setup_uncertainty 120.0
  set phy_setup_uncertainty 120.0
  set hold_uncertainty 8.0
  set scan_enable 1
} else {
  # clk_mc is exactly half of the top's clk_cfg, so the 2:1 edges line up.
  # At 666.7 ps a clk_cfg edge would fall 0.1 ps before a clk_mc edge.
  set clk_mc_period 666.65
  set phy_clock_period 1000.0
  set clk_mc_setup_uncertainty 20.0
  set phy_setup_uncertainty 30.0
  set hold_uncertainty 8.0
  set scan_enable 0
}

# CLOCKS
create_clock -name clk_mc -period $clk_mc_period [get_ports clk_mc]
create_clock -name pclk -period $phy_clock_period [get_ports pclk]
create_clock -name rclk -period $phy_clock_period [get_ports rclk]

# The PHY samples the write data with the forwarded pclk, so the transmit
# pins are timed against the clock at the tclk_out pin.
create_generated_clock -name tclk_out -source [get_ports pclk] -divide_by 1 [get_ports tclk_out]

set_clock_uncertainty -setup $clk_mc_setup_uncertainty [get_clocks clk_mc]
set_clock_uncertainty -setup $phy_setup_uncertainty [get_clocks {pclk rclk tclk_out}]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
# scan_en is held for the whole mode: low in functional timing, high while
# the chains shift, so only the selected flop inputs are timed.
set_case_analysis $scan_enable [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS (clk_mc)
set core_inputs [get_ports {req_valid req_cmd* req_wdata* req_lost replay_rdata* rsp_hold ctl_*}]
set core_outputs [get_ports {req_ready replay_wr_addr* replay_rd_en replay_rd_addr* rsp_valid rsp_rdata* rsp_err rsp_tag*}]
set status_outputs [get_ports sts_*]
set core_clock [at_mean_arrival clk_mc]

set_input_delay {*}$core_clock -max 300.0 $core_inputs
set_input_delay {*}$core_clock -min -14.0 $core_inputs
set_output_delay {*}$core_clock -max 300.0 $core_outputs
set_output_delay {*}$core_clock -min -50.0 $core_outputs

# Status goes to clk_cfg registers at the top, which have 20 ps more setup
# uncertainty than clk_mc.
set_output_delay {*}$core_clock -max 320.0 $status_outputs
set_output_delay {*}$core_clock -min -50.0 $status_outputs

# PHY RECEIVE PORTS (rclk)
set_input_delay -clock rclk -max 670.0 [get_ports phy_rx_*]
set_input_delay -clock rclk -min 80.0 [get_ports phy_rx_*]

# PHY TRANSMIT PORTS (tclk_out)
set_output_delay -clock tclk_out -max 655.0 [get_ports phy_tx_*]
set_output_delay -clock tclk_out -min -105.0 [get_ports phy_tx_*]

# SCAN PORTS
# Chains 0 to 5 run on clk_mc, 6 on rclk and 7 on pclk.
proc scan_budget {reference period chain} {
  set budget [expr {0.25 * $period}]
  set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}

for {set chain 0} {$chain < 6} {incr chain} {
  scan_budget $core_clock $clk_mc_period $chain
}
scan_budget [at_mean_arrival rclk] $phy_clock_period 6
scan_budget [at_mean_arrival pclk] $phy_clock_period 7

# ASYNCHRONOUS PORTS
# The resets and the retraining answer enter two-flop synchronizers, so only
# the wire to the first stage is bounded and hold is not checked.
set_max_delay 300.0 -ignore_clock_latency -from [get_ports {rst_n prst_n rrst_n phy_train_done}]
set_false_path -hold -from [get_ports {rst_n prst_n rrst_n phy_train_done}]

# The retraining request is a four-phase handshake that the PHY synchronizes,
# so its output is bounded rather than timed to a clock.
set_max_delay 300.0 -ignore_clock_latency -to [get_ports phy_train_req]
set_false_path -hold -to [get_ports phy_train_req]

# CLOCK CROSSINGS
# clk_mc, pclk and rclk are asynchronous. A path between them either ends in a
# synchronizer's first stage (meta in dlc_sync) or reads FIFO storage that a
# synchronized Gray pointer has published. Hold has no meaning on either.
# The bound is on each first stage's D pin, since a scan chain may start at
# its SI and keeps the scan port's budget there.
set first_stages [get_pins *.meta*/D]

# Storage is written no later than its pointer and read at least two
# destination edges after the pointer reaches a first stage, so 600 ps, under
# the shortest period, leaves more than a cycle to spare.
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks {pclk rclk}]
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {clk_mc rclk}]
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks {clk_mc pclk}]

# 280 ps into a first stage, with 60 ps of launch and 60 ps of capture spread,
# keeps each Gray pointer bus within 400 ps bit to bit.
set_max_delay 280.0 -ignore_clock_latency -from [get_clocks {clk_mc pclk rclk}] -to $first_stages

# Neither kind has a hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks {pclk rclk}]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_mc rclk}]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks {clk_mc pclk}]
