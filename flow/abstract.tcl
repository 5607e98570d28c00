source $::env(SCRIPTS_DIR)/load.tcl

# views without the input drivers
# write_timing_model counts a port's driving cell into every arc from it (25 ps on the clock port), and the
# parent times its own drivers, so the views read a copy of the final SDC without them.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc [open $::env(RESULTS_DIR)/6_final_views.sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $sdc $line
}
close $source
close $sdc
if {$dropped == 0} {
  utl::error FLW 950 "no set_driving_cell in 6_final.sdc to leave out of the views"
}
puts "tps views: $dropped driving-cell commands left out"

load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# one corner a session
# With several corners loaded, the fast view takes the slow corner's clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 951 "views are written one corner a session, not for CORNERS = $::env(CORNERS)"
}
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
