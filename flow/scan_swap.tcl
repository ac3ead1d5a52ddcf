# SCAN FLOP SWAP
# Every flop becomes its scan twin under the same name, with SE on the scan
# enable and SI left open until the chains are stitched after placement.
# SDFH has only QN, so a flop with Q gets an inverter behind its twin.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "No scan enable port $::env(SCAN_ENABLE)."
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL])Q(N?)(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> kind negated drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster "S[string map {DFF DF} $kind]${drive}_$suffix"]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} [list D $data CLK $clock] {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  if {$negated eq "N"} {
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
  } else {
    set inverse [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block [$db findMaster "INVx1_$suffix"] "${name}_q"]
    [$inverter findITerm A] connect $inverse
    if {$output ne "NULL"} {
      [$inverter findITerm Y] connect $output
    }
    incr inverted
  }
  incr swapped
}

utl::info FLW 911 "Scan swap: $swapped flops replaced, $inverted with an inverter."
if {[llength $kept] > 0} {
  utl::warn FLW 912 "[llength $kept] sequential cells have no scan twin: [lrange $kept 0 9]"
}

# CLOCK GATE TEST ENABLES
# Clock gates that synthesis inferred come with their test enable tied low.
# In shift every gate must pass the clock, so each one goes to scan_en, and
# a tie cell left with nothing to drive is removed.
set gates 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $enable_net} continue
  $test_enable disconnect
  $test_enable connect $enable_net
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] $net
  }
  incr gates
}
dict for {name net} $old_nets {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 913 "Scan swap: $gates clock gate test enables moved to $::env(SCAN_ENABLE)."
