source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The last flop of the first chain loses its SI, so the chain is cut.
set report [open $::env(CHAIN_REPORT)]
set line [gets $report]
close $report
if {![regexp {^chain \d+ clock \S+ flops \d+ first \S+ last (\S+)} $line -> last]} {
  utl::error FLW 952 "No chain line in $::env(CHAIN_REPORT)."
}
set inst [[ord::get_db_block] findInst $last]
if {$inst eq "NULL"} {
  utl::error FLW 953 "No flop $last in the database."
}
[$inst findITerm SI] disconnect
puts "Cut the chain ahead of $last."
source $::env(FLOW_DIR)/scan_reorder.tcl
