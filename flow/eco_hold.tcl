# Post-route hold swaps on the ECO's database (5_2_route_eco, a copy of the ECO's 5_2_route that flow-eco
# leaves), the stage after the ECO (flow/flow.mk); the result is 5_2_route, which the final stages read.
# The ECO's route step moves clock leaves and routes nets again, and its hold repair sees estimated wires only:
# on route-12 it left three hold misses at the fast corner (-1.77, -0.58 and -0.57 ps), all launched by BIST
# result flops behind the clock leaf it had moved. Each cell on a path under TPS_ECO_HOLD_SWAP_MARGIN_PS of hold
# slack (its launching flop included, its capturing flop not) moves to the next slower threshold flavour of its
# footprint (SLVT to LVT, LVT to RVT), where the setup slack on each of its outputs is over
# TPS_ECO_HOLD_SWAP_SETUP_PS. The flavours of a cell share footprint and pins, so every wire stays as it is and
# the extracted parasitics of the ECO (5_2_route_eco_after.spef) still hold. With no path under the margin the
# database goes on as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco_after.spef
}
set margin $::env(TPS_ECO_HOLD_SWAP_MARGIN_PS)
set setup_floor $::env(TPS_ECO_HOLD_SWAP_SETUP_PS)

# Setup is reported before the swaps only: after a swap of a flop, the same session read -5,155.59 ps of setup
# on route-12, where a new session on the written database read +6.59 ps, the figure before the swaps. The
# final report and sign-off judge setup.
proc hold_report {label {setup 1}} {
  puts "tps eco hold: $label"
  if {$setup} {
    report_worst_slack -max -digits 2
    report_tns -digits 1
  }
  report_worst_slack -min -digits 2
}

# the instances on each path under the margin, launching flop first, capturing flop left out; names are
# gathered before any other timing query, which would free the paths
proc hold_paths {margin} {
  set result {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max [expr {$margin}]] {
    set insts [dict create]
    set points [get_property $path points]
    foreach point [lrange $points 0 end-1] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        dict set insts [get_full_name [$pin instance]] [$pin instance]
      }
    }
    lappend result [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $insts]
  }
  return $result
}

proc hold_slower {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

hold_report "before hold swaps, extracted"
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [hold_paths $margin]
  if {![llength $paths]} {
    break
  }
  set candidates [dict create]
  foreach path $paths {
    lassign $path endpoint slack insts
    puts "tps eco hold: round $round, $endpoint at [format %.2f $slack] ps through [join [dict keys $insts] {, }]"
    set candidates [dict merge $candidates $insts]
  }
  set count 0
  dict for {name inst} $candidates {
    set master [get_property $inst ref_name]
    set slower [hold_slower $master]
    if {$slower eq "" || ![llength [get_lib_cells -quiet */$slower]]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq "" || $worst <= $setup_floor} {
      puts "tps eco hold: $name ($master) kept, setup slack [expr {$worst eq {} ? {none} : $worst}] ps"
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set width [[$db_inst getMaster] getWidth]
    replace_cell $inst [lindex [get_lib_cells */$slower] 0]
    if {[[$db_inst getMaster] getWidth] != $width} {
      utl::error FLW 951 "$name changed width from $master to $slower"
    }
    puts "tps eco hold: $name from $master to $slower (setup slack [format %.1f $worst] ps)"
    incr count
  }
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "tps eco hold: $swapped cells swapped to a slower threshold flavour"
hold_report "after hold swaps, extracted wires (hold only)" 0
set left [llength [hold_paths 0]]
if {$left} {
  puts "tps eco hold: $left hold misses left open for sign-off to judge"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
