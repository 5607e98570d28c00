# The final netlist without physical cells, for the hand-off views (make views).
# 6_final.v, as the flow writes it, holds every instance of the database: taps, fill and decap cells too.
# This session loads the final database, removes each instance whose master has no signal pin (physical
# cells only carry supplies), and writes the rest. The database is not saved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set kept 0
array set removed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {$signal} {
    incr kept
    continue
  }
  set name [$master getName]
  if {![info exists removed($name)]} {
    set removed($name) 0
  }
  incr removed($name)
  odb::dbInst_destroy $inst
}
if {$kept == 0} {
  utl::error FLW 960 "no instance with a signal pin in 6_final.odb"
}
set total 0
foreach name [lsort [array names removed]] {
  puts "tps netlist: left out $removed($name) $name"
  incr total $removed($name)
}
puts "tps netlist: $kept instances kept, $total physical cells left out"
write_verilog $::env(RESULTS_DIR)/6_final_logic.v
