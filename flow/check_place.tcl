source $::env(SCRIPTS_DIR)/load.tcl
set placed [expr {[info exists ::env(TPS_PLACED)] ? $::env(TPS_PLACED) : "3_place.odb"}]
set failures 0
proc fail {message} {
  incr ::failures
  puts "check_place: FAIL $message"
}

# design and flow constraints
# Object queries are wrapped while the SDC is read, so that a name matching nothing stops the check (a
# query with -quiet tests for something that a later stage adds), and
# every exception is recorded to be matched against a path afterwards.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $placed]
foreach query {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
  rename ::$query ::tps_$query
  proc ::$query {args} [format {
    set found [tps_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
set exceptions {}
proc record_exception {command operation} {
  lappend ::exceptions $command
}
foreach command {set_false_path set_multicycle_path set_max_delay} {
  trace add execution $command enter record_exception
}
read_sdc $::env(TPS_FLOW_SDC)
foreach command {set_false_path set_multicycle_path set_max_delay} {
  trace remove execution $command enter record_exception
}
foreach query {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
  rename ::$query {}
  rename ::tps_$query ::$query
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# exceptions
foreach exception $exceptions {
  set through {}
  foreach option {-from -to -through} {
    set position [lsearch -exact $exception $option]
    if {$position >= 0} {
      lappend through $option [lindex $exception [expr {$position + 1}]]
    }
  }
  if {[catch {find_timing_paths {*}$through -unconstrained -path_delay min_max -group_path_count 1} paths]} {
    fail "cannot trace: $exception"
  } elseif {![llength $paths]} {
    fail "no path for: $exception"
  }
}

# unconstrained endpoints
# The held-on gate's enable is tied, so it has nothing to time. Every other endpoint must be constrained.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $::env(OBJECTS_DIR)/check_setup.txt
set report [open $::env(OBJECTS_DIR)/check_setup.txt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
      -filter "direction == output"]
    set tied [expr {[llength $drivers] == 1
      && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]}]
    if {!$tied} {
      fail "unconstrained or unclocked: $name"
    }
  } elseif {[regexp {Warning: (.*)} $line -> message] && ![string match "*unconstrained endpoint*" $message]} {
    fail $message
  }
}
close $report

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site} {
    fail "$name is off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - 12) % 48} {
      fail "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# standard cells
if {[regexp {^3_[1-4]_} $placed]} {
  puts "check_place: $placed is before detailed placement, so check_placement is left to the placed database"
} else {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid -net $net: $message"
  }
}

if {$failures} {
  utl::error FLW 930 "$failures placement or constraint checks failed"
}
puts "check_place: $placed passes"
