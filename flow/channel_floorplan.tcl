source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set middle_width $::env(CHANNEL_MIDDLE_WIDTH)
set per_group $::env(CHANNEL_PINS_PER_GROUP)
set bits $::env(CHANNEL_BITS_PER_PIN)
lassign $::env(CHANNEL_PHY_BUSES) tx_bus rx_bus

# SLICES
# Pin p of byte group g takes bits [p*16 +: 16] of the PHY buses. Group 0
# lies west of the middle, group 1 east, one slice of the edge per pin.
set half [expr {($core_x1 - $core_x0 - $middle_width) / 2.0}]
set slice_width [expr {$half / $per_group}]
set pins [expr {2 * $per_group}]
for {set p 0} {$p < $pins} {incr p} {
  set group [expr {$p / $per_group}]
  set x0 [expr {$core_x0 + $group * ($half + $middle_width) + ($p % $per_group) * $slice_width}]
  set slice($p) [list $x0 [expr {$x0 + $slice_width}]]
}

# SOUTH PINS
# Each PHY pin's write and read bits alternate, so both sit over its slice.
set south {}
for {set p 0} {$p < $pins} {incr p} {
  set names {}
  for {set k [expr {$p * $bits}]} {$k < ($p + 1) * $bits} {incr k} {
    lappend names "$tx_bus\[$k\]" "$rx_bus\[$k\]"
  }
  set names [existing_bterms $names]
  place_pin_row $names south {*}$slice($p)
  lappend south {*}$names
}

set phy_control [lsort -dictionary [lsearch -all -inline -not -regexp \
  [bterm_names {phy_*}] "^($tx_bus|$rx_bus)\\\["]]
set tx_control [lsearch -all -inline $phy_control {phy_tx_*}]
set rx_control [lsearch -all -inline -not $phy_control {phy_tx_*}]
set phy_clocks [existing_bterms {prst_n pclk tclk_out rclk rrst_n}]
place_pin_row [concat $tx_control $phy_clocks $rx_control] south \
  [expr {$middle - $middle_width / 2.0}] [expr {$middle + $middle_width / 2.0}]
lappend south {*}$tx_control {*}$phy_clocks {*}$rx_control

# NORTH PINS
# The data buses to and from the top follow the slices, bit k over the DQ pin
# that carries it. Everything else, clk_mc in its centre, takes the middle.
set north {}
set core_buses $::env(CHANNEL_CORE_BUSES)
for {set p 0} {$p < $pins} {incr p} {
  set j [expr {$p % $per_group}]
  if {$j == $per_group - 1} {
    continue
  }
  set first [expr {($p / $per_group) * ($per_group - 1) * $bits + $j * $bits}]
  set names {}
  for {set k $first} {$k < $first + $bits} {incr k} {
    foreach bus $core_buses {
      lappend names "$bus\[$k\]"
    }
  }
  set names [existing_bterms $names]
  place_pin_row $names north {*}$slice($p)
  lappend north {*}$names
}

set rest {}
foreach name [bterm_names *] {
  if {$name ni $south && $name ni $north && $name ne "clk_mc"} {
    lappend rest $name
  }
}
set rest [lsort -dictionary $rest]
set split [expr {[llength $rest] / 2}]
set rest [concat [lrange $rest 0 [expr {$split - 1}]] clk_mc [lrange $rest $split end]]
place_pin_row $rest north [expr {$middle - $middle_width / 2.0}] [expr {$middle + $middle_width / 2.0}]

# REGISTER CLASSES
# Registers are sorted by what they are wired to, not by name. The south band
# holds the registers written from the PHY inputs or driving the PHY outputs
# (capture entries and launch flops). A slice holds the registers within
# CHANNEL_SLICE_STAGES register stages of one PHY pin's south registers and
# of no other pin, where a DQ pin may share a register with its group's DBI
# pin. The north band holds the remaining registers that the core ports reach
# through at most CHANNEL_PORT_DEPTH cells: request stage, results, status.
set core_inputs {}
set core_outputs {}
foreach name [bterm_names *] {
  if {$name in $south || $name eq "clk_mc"} {
    continue
  }
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
    lappend core_inputs $name
  } else {
    lappend core_outputs $name
  }
}
set south_band [dict create]
foreach inst [concat [port_registers [bterm_names {phy_rx_*}] fanout $::env(CHANNEL_PORT_DEPTH)] \
                     [port_registers [bterm_names {phy_tx_*}] fanin $::env(CHANNEL_PORT_DEPTH)]] {
  dict set south_band $inst 1
}

set reach [dict create]
for {set p 0} {$p < $pins} {incr p} {
  set rx_bits {}
  set tx_bits {}
  for {set k [expr {$p * $bits}]} {$k < ($p + 1) * $bits} {incr k} {
    lappend rx_bits "$rx_bus\[$k\]"
    lappend tx_bits "$tx_bus\[$k\]"
  }
  foreach direction {fanout fanin} ports [list $rx_bits $tx_bits] {
    set front [port_registers [existing_bterms $ports] $direction]
    for {set stage 0} {$stage < $::env(CHANNEL_SLICE_STAGES)} {incr stage} {
      set front [lmap inst [register_neighbours $front $direction] \
        {expr {[dict exists $south_band $inst] ? [continue] : $inst}}]
      foreach inst $front {
        dict lappend reach $inst $p
      }
    }
  }
}
array unset slice_cells
dict for {inst reached} $reach {
  set reached [lsort -integer -unique $reached]
  set dq [lmap p $reached {expr {$p % $per_group == $per_group - 1 ? [continue] : $p}}]
  if {[llength $dq] == 1} {
    lappend slice_cells([lindex $dq 0]) $inst
  } elseif {[llength $reached] == 1} {
    lappend slice_cells([lindex $reached 0]) $inst
  }
}

set depth $::env(CHANNEL_PORT_DEPTH)
set north_band {}
foreach inst [concat [port_registers $core_inputs fanout $depth] [port_registers $core_outputs fanin $depth]] {
  if {![dict exists $south_band $inst] && ![dict exists $reach $inst]} {
    lappend north_band $inst
  }
}

# PLACEMENT REGIONS
# The router's placer closes every region that holds cells to all others, so
# the regions hold registers alone, packed, and serve as anchors: bands along
# the south and north edges and, midway up, one box over each pin's slice of
# the edge. The logic between registers follows them by wire length.
set density $::env(CHANNEL_REGION_DENSITY)
set core_width [expr {$core_x1 - $core_x0}]

set south_cells [dict keys $south_band]
set south_top [expr {$core_y0 + [band_height $south_cells $core_width $density]}]
make_region south_band $south_cells $core_x0 $core_y0 $core_x1 $south_top

set north_bottom [expr {$core_y1 - [band_height $north_band $core_width $density]}]
make_region north_band $north_band $core_x0 $north_bottom $core_x1 $core_y1

set centre_y [expr {($south_top + $north_bottom) / 2.0}]
for {set p 0} {$p < $pins} {incr p} {
  if {![info exists slice_cells($p)]} {
    utl::error FLW 903 "No register is traced to PHY pin $p."
  }
  lassign $slice($p) x0 x1
  set height [band_height $slice_cells($p) [expr {$x1 - $x0}] $density]
  set y0 [expr {$core_y0 + round(($centre_y - $height / 2.0 - $core_y0) / [row_height]) * [row_height]}]
  make_region slice_$p $slice_cells($p) $x0 $y0 $x1 [expr {$y0 + $height}]
}
