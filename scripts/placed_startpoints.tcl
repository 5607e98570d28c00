# Startpoints of the failing setup paths of a placed database, and what each start flop's output drives.
# Run through ORFS: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow run \
#   RUN_SCRIPT=$PWD/scripts/placed_startpoints.tcl RUN_LOG_NAME_STEM=placed_startpoints TPS_DB=3_5_place_dp.odb
# It prints one line a distinct startpoint: its master, how many failing endpoints it starts, its worst
# slack (ps), the number of loads on its QN net and the first of them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TPS_DB) 3_place.sdc
estimate_parasitics -placement
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0]
puts "placed startpoints: [llength $paths] failing endpoints"
array set worst {}
array set count {}
array set inst_of {}
foreach path $paths {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
  set name [$inst getName]
  set inst_of($name) $inst
  set slack [get_property $path slack]
  if {![info exists worst($name)] || $slack < $worst($name)} {
    set worst($name) $slack
  }
  if {![info exists count($name)]} {
    set count($name) 0
  }
  incr count($name)
}
puts "placed startpoints: [array size worst] distinct startpoints"
foreach name [lsort [array names worst]] {
  set inst $inst_of($name)
  set master [[$inst getMaster] getName]
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    puts [format "start %s %s endpoints %d slack %.2f" $name $master $count($name) $worst($name)]
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]([[[$iterm getInst] getMaster] getName])"
    }
  }
  puts [format "start %s %s endpoints %d slack %.2f qn_loads %d %s" $name $master $count($name) $worst($name) \
    [llength $loads] [lrange $loads 0 2]]
}
