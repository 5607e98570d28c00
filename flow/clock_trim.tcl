# early leaves delayed
# Leaf nets whose registers clock more than TPS_CLOCK_WINDOW_PS ahead of the latest register get delay
# buffers ahead of their leaf buffer, a round at a time, so that the register skew stays inside the window
# with room left for the routed tree's wires. A leaf that would then pass the latest arrival is left alone.
proc trim_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match ICG* $master]} {
        set output [[$iterm getInst] findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {![[$iterm getInst] isBlock]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Registers hung directly on a net of the tree, their arrival span, and whether the net also feeds buffers.
proc trim_leaf_span {net} {
  set arrivals {}
  set pins {}
  set mixed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      set mixed 1
      continue
    }
    if {[$inst isBlock]} {
      continue
    }
    set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    lappend pins $pin
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mixed $pins]
}

proc trim_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set window [expr {$::env(TPS_CLOCK_WINDOW_PS) * 1.0}]
set delay_cell $::env(TPS_CLOCK_DELAY_CELL)
set clock_root [[$block findBTerm clk] getNet]
# A delay buffer's share is measured after each round; the first round assumes a generous one.
set step 40.0
set trimmed {}
set total 0
for {set round 0} {$round < 4} {incr round} {
  set spans [dict create]
  foreach net [trim_leaf_nets $clock_root] {
    set span [trim_leaf_span $net]
    if {$span ne ""} {
      dict set spans $net $span
    }
  }
  if {[llength $trimmed]} {
    set step [tcl::mathfunc::max {*}[lmap {pin arrival} $trimmed {expr {[get_property $pin arrival_max_rise] - $arrival + 2.0}}]]
  }
  set trimmed {}
  set earliest [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
  set latest [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]
  puts [format "tps clock trim: round %d, %d leaves, registers from %.1f to %.1f ps, skew %.1f ps, step %.1f ps" \
    $round [dict size $spans] $earliest $latest [expr {$latest - $earliest}] $step]
  if {$latest - $earliest <= $window} {
    break
  }
  set added 0
  dict for {net span} $spans {
    lassign $span low high mixed pins
    set driver [trim_leaf_driver $net]
    if {$low >= $latest - $window || $high + $step > $latest || $driver eq ""} {
      continue
    }
    # A leaf gets the delay ahead of its leaf buffer. Registers that the tree hung on a net that also feeds
    # buffers skip a level and arrive early: they get a buffer of their own, which delays them alone.
    set first [lindex $pins 0]
    lappend trimmed $first [get_property $first arrival_max_rise]
    set box [$driver getBBox]
    set name [regsub -all {[^A-Za-z0-9]} [$driver getName] _]
    if {$mixed} {
      insert_buffer -buffer_cell $::env(TPS_CLOCK_MACRO_CELL) -load_pins $pins \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name tps_clock_trim_${round}_$name
    } else {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins -of_objects [sta::find_instance [$driver getName]] -filter "name == A"] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name tps_clock_trim_${round}_$name
    }
    incr added
  }
  puts "tps clock trim: round $round, $added delay buffers"
  incr total $added
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "tps clock trim: $total delay buffers ahead of early leaves"
