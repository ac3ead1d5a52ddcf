# MODE
# The scan shift mode's file sets shift_mode and then reads this file.
if {[info exists shift_mode] && $shift_mode} {
  set clk_mc_period 4000.0
  set clk_cfg_period 4000.0
  set phy_clock_period 4000.0
  set clk_mc_setup_uncertainty 120.0
  set clk_cfg_setup_uncertainty 120.0
  set phy_setup_uncertainty 120.0
  set hold_uncertainty 8.0
  set scan_enable 1
} else {
  # clk_mc is exactly half of clk_cfg, so the 2:1 edges line up. At 666.7 ps
  # a clk_cfg edge would fall 0.1 ps before a clk_mc edge.
  set clk_mc_period 666.65
  set clk_cfg_period 1333.3
  set phy_clock_period 1000.0
  set clk_mc_setup_uncertainty 20.0
  set clk_cfg_setup_uncertainty 40.0
  set phy_setup_uncertainty 30.0
  set hold_uncertainty 8.0
  set scan_enable 0
}

# CORE CLOCKS
# clk_cfg is clk_mc divided by two outside the block, with rising edges
# aligned at the ports, so paths between the two are timed.
create_clock -name clk_mc -period $clk_mc_period [get_ports clk_mc]
create_clock -name clk_cfg -period $clk_cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup $clk_mc_setup_uncertainty [get_clocks clk_mc]
set_clock_uncertainty -setup $clk_cfg_setup_uncertainty [get_clocks clk_cfg]

# PHY CLOCKS
for {set channel 0} {$channel < 4} {incr channel} {
  create_clock -name pclk_$channel -period $phy_clock_period [get_ports "pclk\[$channel\]"]
  create_clock -name rclk_$channel -period $phy_clock_period [get_ports "rclk\[$channel\]"]

  # The PHY samples the write data with the forwarded pclk, so the transmit
  # pins are timed against the clock at the tclk_out pin.
  create_generated_clock -name tclk_out_$channel -source [get_ports "pclk\[$channel\]"] -divide_by 1 [get_ports "tclk_out\[$channel\]"]

  set_clock_uncertainty -setup $phy_setup_uncertainty [get_clocks "pclk_$channel rclk_$channel tclk_out_$channel"]
}

set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets 10% both ways in every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# TEST MODE
# scan_en is held for the whole mode: low in functional timing, high while
# the chains shift, so only the selected flop inputs are timed.
set_case_analysis $scan_enable [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# SCHEDULER PORTS (clk_mc)
set core_clock [at_mean_arrival clk_mc]
set scheduler_inputs [get_ports -filter "direction == input" sch*]
set scheduler_outputs [get_ports -filter "direction == output" sch*]
set_input_delay {*}$core_clock -max 300.0 $scheduler_inputs
# The layout's routed hold fix may ask for more than the budget on these
# inputs (::scheduler_hold_allowance, in ps): flat timing takes the mean over
# the partitions' registers too, which lies a few ps before the top's own.
# Sign-off leaves it unset, so the budget stays at 0 ps.
if {![info exists ::scheduler_hold_allowance]} {
  set ::scheduler_hold_allowance 0.0
}
set_input_delay {*}$core_clock -min [expr {0.0 - $::scheduler_hold_allowance}] $scheduler_inputs
set_output_delay {*}$core_clock -max 300.0 $scheduler_outputs
set_output_delay {*}$core_clock -min 0.0 $scheduler_outputs

# REGISTER PORT (clk_cfg)
set register_clock [at_mean_arrival clk_cfg]
set register_inputs [get_ports -filter "direction == input" cfg_*]
set register_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$register_clock -max 535.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 535.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# PHY PORTS
for {set channel 0} {$channel < 4} {incr channel} {
  set_input_delay -clock rclk_$channel -max 650.0 [get_ports phy${channel}_rx_*]
  set_input_delay -clock rclk_$channel -min 100.0 [get_ports phy${channel}_rx_*]
  set_output_delay -clock tclk_out_$channel -max 650.0 [get_ports phy${channel}_tx_*]
  set_output_delay -clock tclk_out_$channel -min -100.0 [get_ports phy${channel}_tx_*]
}

# SCAN PORTS
# Chains 8N to 8N+5 run on clk_mc in channel N, 8N+6 on its rclk and 8N+7 on
# its pclk. The top's own chains 32 to 41 run on clk_mc, 42 on clk_cfg.
proc scan_budget {reference period chain} {
  set budget [expr {0.25 * $period}]
  set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}

for {set channel 0} {$channel < 4} {incr channel} {
  set base [expr {8 * $channel}]
  for {set chain $base} {$chain < $base + 6} {incr chain} {
    scan_budget $core_clock $clk_mc_period $chain
  }
  scan_budget [at_mean_arrival rclk_$channel] $phy_clock_period [expr {$base + 6}]
  scan_budget [at_mean_arrival pclk_$channel] $phy_clock_period [expr {$base + 7}]
}
for {set chain 32} {$chain < 42} {incr chain} {
  scan_budget $core_clock $clk_mc_period $chain
}
scan_budget $register_clock $clk_cfg_period 42

# ASYNCHRONOUS PORTS
# Every reset enters two-flop synchronizers in its own domain, some of them
# across the whole top, so only the wire to the first stage is bounded and
# hold is not checked.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports {rst_n rst_cfg_n prst_n* rrst_n*}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n prst_n* rrst_n*}]

# The retraining handshake is four-phase and synchronized at both ends, so
# its pins are bounded rather than timed to a clock.
set_max_delay 300.0 -ignore_clock_latency -from [get_ports phy*_train_done]
set_false_path -hold -from [get_ports phy*_train_done]

# The request leaves a partition register. The partition's timing view counts
# the partition's own clock tree (at most 280 ps) into its arc from clk_mc,
# where -ignore_clock_latency cannot take it out, so the top allows that on
# top of the 300 ps that the partition's constraints hold inside.
set_max_delay 580.0 -ignore_clock_latency -to [get_ports phy*_train_req]
set_false_path -hold -to [get_ports phy*_train_req]
