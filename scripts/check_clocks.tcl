# Run through the flow's 'run' target, so that the flow's corners and Liberty lists are in the environment.

set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(TPS_DB)] ? $::env(TPS_DB) \
  : [file join $root build/flow/results/asap7/tps/base/6_final.odb]}]
set database [file normalize $database]
set failures 0

proc fail {message} {
  incr ::failures
  puts "check_clocks: FAIL $message"
}

proc finish {} {
  if {$::failures} {
    puts "check_clocks: FAIL"
    exit 1
  }
  puts "check_clocks: PASS"
  exit 0
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# targets
set skew_limit 80e-12
set port_limit 40e-12
set tree_fanout 200
set shown 5

# inputs
foreach name {CORNERS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set: run this script through the flow's run target"
    finish
  }
}
if {![file readable $database]} {
  fail "no database at $database"
  finish
}
puts "check_clocks: database $database"

# libraries and design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $database

# constraints
# The SDC names its own files from the project's root, and at_mean_arrival expects propagated clocks.
cd $root
set ::clock_tree_built 1
read_sdc $root/flow/flow.sdc
set_propagated_clock [all_clocks]

# parasitics
# Loads set by the SDC are timed wrongly until the parasitics are read again, so they come after it. The
# estimate puts clock wires on M5, as the tree step does.
set spef [file rootname $database].spef
if {[file readable $spef]} {
  puts "check_clocks: parasitics from $spef"
  read_spef $spef
} else {
  puts "check_clocks: no SPEF beside the database, parasitics estimated from placement"
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# register latencies
# Each register's latency is taken as the SDC's mean-arrival helper takes it, midway between the early and
# late arrival of its active edge, with macros and clock gates left out, so these figures agree with the
# port budgets.
if {[info commands ::clock_arrival::latencies] eq ""} {
  fail "the SDC did not load the clock arrival helper"
  finish
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
  fail "clk reaches no register with a propagated arrival"
  finish
}
set latencies [dict get $latencies clk]
set registers {}
dict for {pin corners} $latencies {
  dict set registers [get_full_name [$pin instance]] $pin
}
puts "check_clocks: [dict size $latencies] register clock pins"

# built tree
# A leaf net that drives hundreds of clock pins means that no tree was built, and the figures below are
# then only those of the bare clock nets.
set loads {}
set unconnected 0
dict for {pin corners} $latencies {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    incr unconnected
    continue
  }
  dict incr loads [[$iterm getNet] getName]
}
if {$unconnected} {
  fail "$unconnected register clock pins are on no net of the database"
}
set widest 0
set widest_net none
dict for {net count} $loads {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
puts "check_clocks: [dict size $loads] leaf nets, widest $widest_net with $widest clock pins"
if {$widest > $tree_fanout} {
  fail "$widest_net drives $widest register clock pins, more than $tree_fanout: no clock tree"
}

# port registers
# Registers whose data pin is reached from an in_ or out_ input, or whose output reaches an in_ or out_
# output, through any logic.
set at_ports {}
foreach port [get_ports {in_* out_*}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [get_full_name [$pin instance]]
    if {[dict exists $registers $inst]} {
      dict set at_ports $inst [dict get $registers $inst]
    }
  }
}
puts "check_clocks: [dict size $at_ports] registers on in_ and out_ port paths"
if {![dict size $at_ports]} {
  fail "no register found on an in_ or out_ port path"
}

# skew and port arrival at each corner
foreach corner $::env(CORNERS) {
  set times {}
  dict for {pin corners} $latencies {
    if {![dict exists $corners $corner]} {
      fail "[get_full_name $pin] has no arrival at $corner"
      continue
    }
    lappend times [list [dict get $corners $corner] [get_full_name $pin]]
  }
  set times [lsort -real -index 0 $times]
  set earliest [lindex $times 0 0]
  set latest [lindex $times end 0]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 0}]] / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  puts "check_clocks: $corner mean arrival [ps $mean] ps, earliest [ps $earliest] ps, latest [ps $latest] ps"
  puts "check_clocks: $corner skew [ps $skew] ps against at most [ps $skew_limit] ps"
  foreach item [lrange $times 0 [expr {$shown - 1}]] {
    puts "check_clocks: $corner early [ps [lindex $item 0]] ps [lindex $item 1]"
  }
  foreach item [lrange $times end-[expr {$shown - 1}] end] {
    puts "check_clocks: $corner late [ps [lindex $item 0]] ps [lindex $item 1]"
  }
  if {$skew > $skew_limit} {
    fail "$corner skew [ps $skew] ps is over [ps $skew_limit] ps"
  }

  set apart {}
  dict for {inst pin} $at_ports {
    set time [dict get $latencies $pin $corner]
    lappend apart [list [expr {abs($time - $mean)}] $time [get_full_name $pin]]
  }
  if {![llength $apart]} {
    continue
  }
  set apart [lsort -real -decreasing -index 0 $apart]
  set over 0
  foreach item $apart {
    if {[lindex $item 0] > $port_limit} {
      incr over
    }
  }
  puts "check_clocks: $corner port registers up to [ps [lindex $apart 0 0]] ps from the mean against at most\
    [ps $port_limit] ps, $over of [llength $apart] over"
  foreach item [lrange $apart 0 [expr {$shown - 1}]] {
    puts "check_clocks: $corner port [ps [lindex $item 1]] ps, [ps [lindex $item 0]] ps off, [lindex $item 2]"
  }
  if {$over} {
    fail "$corner has $over port registers more than [ps $port_limit] ps from the mean arrival"
  }
}

finish
