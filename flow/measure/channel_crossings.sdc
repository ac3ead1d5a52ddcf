# CLOCK CROSSINGS OF EACH PARTITION INSTANCE
# The bounds of the partition's own constraints, with its clocks renamed to
# the top's (pclk to pclk_N, rclk to rclk_N) and its first stages found under
# u_channelN. A path between the asynchronous clocks of one channel either
# reads FIFO storage (600 ps) or ends in a synchronizer's first stage
# (280 ps), and has no hold check.
for {set channel 0} {$channel < 4} {incr channel} {
  set pclk pclk_$channel
  set rclk rclk_$channel
  set first_stages [get_pins u_channel$channel/*.meta*/D]
  if {![llength $first_stages]} {
    error "u_channel$channel has no synchronizer first stage"
  }

  set_max_delay 600.0 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks "$pclk $rclk"]
  set_max_delay 600.0 -ignore_clock_latency -from [get_clocks $pclk] -to [get_clocks "clk_mc $rclk"]
  set_max_delay 600.0 -ignore_clock_latency -from [get_clocks $rclk] -to [get_clocks "clk_mc $pclk"]

  set_max_delay 280.0 -ignore_clock_latency -from [get_clocks "clk_mc $pclk $rclk"] -to $first_stages

  set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks "$pclk $rclk"]
  set_false_path -hold -from [get_clocks $pclk] -to [get_clocks "clk_mc $rclk"]
  set_false_path -hold -from [get_clocks $rclk] -to [get_clocks "clk_mc $pclk"]
}
