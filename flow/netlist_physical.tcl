# The final netlist with its physical cells, for the hand-off views (make views).
# The flow's 6_final.v leaves out the physical cells (taps, fill, decap). This session loads the final database and
# writes every instance, physical cells too, into 6_final_physical.v; the database is not changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set physical 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    incr physical
  }
}
if {$physical == 0} {
  utl::error FLW 960 "no physical cell in 6_final.odb"
}
puts "tps netlist: [llength [$block getInsts]] instances, $physical of them physical cells"
write_verilog $::env(RESULTS_DIR)/6_final_physical.v
