# macros onto the register tree
# Each macro clock pin gets a buffer of its own on the net that feeds the leaf buffer nearest to it among
# those below its own gate, so that it sits at the leaf level without loading the leaf's registers. A gate
# that clocks nothing but macros keeps them on its own net.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }
  }
  return 0
}

set block [ord::get_db_block]
set buffered {}
foreach entry $::tps_macro_clocks {
  lassign $entry pin name
  set root [$block findNet $name]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best $root
  set best_distance -1
  foreach leaf [leaf_nets $root] {
    set distance [driver_distance $leaf $x $y]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    $pin connect $best
    puts "tps clock: [[$pin getInst] getName] [[$pin getMTerm] getName] on [$best getName]"
    continue
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  $pin connect $feed
  lappend buffered [list $pin $feed $x $y]
}

# The parasitics are estimated once the pins have moved, since the buffer insertion needs them current.
estimate_parasitics -placement
foreach entry $buffered {
  lassign $entry pin feed x y
  set macro_pin [get_pins -of_objects [sta::find_instance [[$pin getInst] getName]] -filter "name == [[$pin getMTerm] getName]"]
  insert_buffer -buffer_cell $::env(TPS_CLOCK_MACRO_CELL) -load_pins $macro_pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name tps_clock_macro_[regsub -all {[^A-Za-z0-9]} [[$pin getInst] getName]_[[$pin getMTerm] getName] _]
  puts "tps clock: [[$pin getInst] getName] [[$pin getMTerm] getName] on its own buffer from [$feed getName]"
}

# clock leaves at the centre of their sinks
# Route-6's tree left four leaf buffers of the gated BIST clock (clkbuf_4_12..15_0_bist_clk) at the east end of
# sinks that spread 70 um to the west, and those leaf wires put 19 register clock pins over the
# specification's 60 ps clock slew after routing (74.4 ps at TT, 78.9 ps at SS); a stronger driver does not
# shorten the wire. Their centroid lies within 20 um of the buffer, since most sinks sit beside it, so the
# farthest sink decides: each buffer that drives register clock pins only, with a sink further than
# TPS_CLOCK_LEAF_REACH_UM (Manhattan, centre to centre) from it, moves to the centre of its sinks' bounding box,
# which halves that reach; the tree's dummy loads beside it move with it. Route-6's BIST leaves carried such a
# load beside them, and in this database all their registers lay 50 to 70 um west. The detailed placement after
# the tree's edits makes the moves legal, and the balancing below measures the moved tree. The tree clusters
# sinks within 30 um, so its other leaves stay.
proc tps_center_clock_leaves {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set leaves 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set points {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[tps_dummy_load $load]} {
        lappend dummies $load
        continue
      }
      if {![$master isSequential] || [$master isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
        set points {}
        break
      }
      set box [$load getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] == 0} {
      continue
    }
    incr leaves
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    set xs {}
    set ys {}
    foreach point $points {
      lassign $point x y
      set reach [expr {max($reach, abs($x - $cx) + abs($y - $cy))}]
      lappend xs $x
      lappend ys $y
    }
    if {$reach <= $limit} {
      continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set after 0
    foreach point $points {
      lassign $point px py
      set after [expr {max($after, abs($px - $x) + abs($py - $y))}]
    }
    set master [$inst getMaster]
    set x0 [expr {$x - [$master getWidth] / 2}]
    set y0 [expr {$y - [$master getHeight] / 2}]
    puts [format "tps clock: leaf %s (%d sinks) reached %.1f um, moved to %.2f %.2f um, reaches %.1f um" \
      [$inst getName] [llength $points] [expr {double($reach) / $dbu}] [expr {double($x0) / $dbu}] \
      [expr {double($y0) / $dbu}] [expr {double($after) / $dbu}]]
    $inst setPlacementStatus PLACED
    $inst setLocation $x0 $y0
    foreach dummy $dummies {
      $dummy setPlacementStatus PLACED
      $dummy setLocation $x0 $y0
    }
    incr moved
  }
  puts "tps clock: $moved of $leaves register leaf buffers moved to the centre of their sinks"
}

# A dummy load that the tree builder adds beside a driver to balance it (clkload*): a cell whose outputs drive
# nothing. It moves with its driver.
proc tps_dummy_load {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
tps_center_clock_leaves $::env(TPS_CLOCK_LEAF_REACH_UM)

# gated trees balanced
# The tree builder builds the tree behind each root-level gate on its own, so small gates' trees arrive
# early. Buffers ahead of such a gate's clock pin bring the mean arrival at its sinks to that of the
# slowest tree.
proc gate_sinks {gate} {
  set pins {}
  foreach net [leaf_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        continue
      }
      lappend pins [get_pins -of_objects [sta::find_instance [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 > /dev/null
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set sinks [dict create]
set means [dict create]
foreach gate $gates {
  dict set sinks $gate [gate_sinks $gate]
  dict set means $gate [mean_arrival [dict get $sinks $gate]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
set delay_cell $::env(TPS_CLOCK_DELAY_CELL)
foreach gate $gates {
  set name [$gate getName]
  set added 0
  while {$target - [dict get $means $gate] > $::env(TPS_CLOCK_BALANCE_PS) && $added < 40} {
    set clock_pin [get_pins -of_objects [sta::find_instance $name] -filter "name == CLK"]
    set box [$gate getBBox]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name tps_clock_delay_${added}_[regsub -all {[^A-Za-z0-9]} $name _]
    incr added
    estimate_parasitics -placement
    dict set means $gate [mean_arrival [dict get $sinks $gate]]
  }
  puts [format "tps clock: %-40s %5d sinks  mean arrival %6.1f ps  %2d delay buffers" $name \
    [llength [dict get $sinks $gate]] [dict get $means $gate] $added]
}
source $::env(TPS_ROOT)/flow/clock_trim.tcl
detailed_placement

# scan chains in leaf order
source $::env(TPS_ROOT)/flow/scan_restitch.tcl

# output port buffers, the scan_out ports' among them, behind the chain-end gates that the restitch made
source $::env(TPS_ROOT)/flow/port_buffers.tcl
puts "tps scan: [tps_buffer_output_ports $::env(TPS_PORT_BUFFER)] output ports buffered"

# port budgets against the built tree
# The SDC is read again now that clocks are propagated, so that each port delay counts from the register
# nearest the mean clock arrival. Repair follows, since the tree step's own repair is skipped for this.
set ::clock_tree_built 1
read_sdc $::env(TPS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup

# repair after the tree
# TPS_CTS_REPAIR set to hold repairs hold alone, for a pass whose setup is known to be far off, and set to
# none skips repair, for a look at the tree alone.
set repair full
if {[info exists ::env(TPS_CTS_REPAIR)]} {
  set repair $::env(TPS_CTS_REPAIR)
}
# The repairs may resize the scan flops from here on (flow/flow.mk), never add one: the registers before and
# after them are compared by name.
proc tps_registers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}
set registers_before [tps_registers]
switch $repair {
  none {}
  hold {
    repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1.0}] -allow_setup_violations -verbose
  }
  default {
    repair_timing_helper
  }
}
set registers_after [tps_registers]
if {$registers_after ne $registers_before} {
  utl::error FLW 950 "the repair after the tree changed the register set: [llength $registers_before] before,\
    [llength $registers_after] after"
}
set scan_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict incr scan_masters [[$inst getMaster] getName]
  }
}
puts "tps scan: [llength $registers_after] registers kept; scan flop masters: $scan_masters"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
