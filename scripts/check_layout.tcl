set root [file dirname [file dirname [file normalize [info script]]]]
set results [file join $root build/flow/results/asap7/tps/base]
set database [expr {[info exists ::env(TPS_DB)] ? $::env(TPS_DB) : [file join $results 6_final.odb]}]
set database [file normalize $database]
set start_database [expr {[info exists ::env(TPS_START_DB)] ? $::env(TPS_START_DB) \
  : [file join [file dirname $database] 2_floorplan.odb]}]
set failures 0

proc fail {message} {
  incr ::failures
  puts "check_layout: FAIL $message"
}

proc finish {} {
  if {$::failures} {
    puts "check_layout: FAIL"
    exit 1
  }
  puts "check_layout: PASS"
  exit 0
}

# targets
set start_target 0.54
set start_tolerance 0.01
set slvt_limit 0.25
set chains_allowed 16
set chain_spread 0.10

# Fill, decap and tap cells carry no logic, so they are kept out of every cell count and cell area.
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# cell, tap, macro and core areas in um2
proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set physical 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[is_physical $master]} {
      set physical [expr {$physical + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells $physical $macros $core_area]
}

proc report_utilization {label block} {
  lassign [areas $block] cells physical macros core
  if {$core <= 0 || $cells <= 0} {
    fail "$label has no core area or no standard cells"
    return 0.0
  }
  set free [expr {$core - $macros}]
  set with_macros [expr {($cells + $macros) / $core}]
  puts [format "check_layout: %s core %.1f um2, standard cells %.1f um2, macros %.1f um2, taps and fill %.1f um2" \
    $label $core $cells $macros $physical]
  puts [format "check_layout: %s utilization, standard cells over core less macros: %.1f%%" $label \
    [expr {100.0 * $cells / $free}]]
  puts [format "check_layout: %s utilization, standard cells and macros over core: %.1f%%" $label \
    [expr {100.0 * $with_macros}]]
  return $with_macros
}

# databases
foreach file [list $start_database $database] {
  if {![file readable $file]} {
    fail "no database at $file"
    finish
  }
}
puts "check_layout: database $database"
puts "check_layout: floorplan database $start_database"

# starting utilization
# The core is sized for cells and macros together over the core, so that figure is the one held to the
# target, with the same one-point tolerance as the placement check.
set begin [odb::dbDatabase_create]
odb::read_db $begin $start_database
set start_block [[$begin getChip] getBlock]
set start_utilization [report_utilization start $start_block]
if {abs($start_utilization - $start_target) > $start_tolerance} {
  fail [format "starting utilization %.1f%% is not within %.0f point of the %.0f%% target" \
    [expr {100.0 * $start_utilization}] [expr {100.0 * $start_tolerance}] [expr {100.0 * $start_target}]]
} else {
  puts [format "check_layout: starting utilization %.1f%% against %.0f%% (tolerance %.0f point): met" \
    [expr {100.0 * $start_utilization}] [expr {100.0 * $start_target}] [expr {100.0 * $start_tolerance}]]
}
odb::dbDatabase_destroy $begin

# final utilization
# The specification fixes only the starting figure, so this one is printed and not judged.
read_db $database
set block [ord::get_db_block]
report_utilization final $block

# vt mix
set count 0
set slvt_count 0
set area 0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  incr count
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}
if {!$count} {
  fail "no standard cells in $database"
  finish
}
set by_count [expr {double($slvt_count) / $count}]
set by_area [expr {$slvt_area / $area}]
puts [format "check_layout: SLVT cells %d of %d, %.1f%% by count against at most %.0f%%" \
  $slvt_count $count [expr {100.0 * $by_count}] [expr {100.0 * $slvt_limit}]]
puts [format "check_layout: SLVT cells %.1f%% by area against at most %.0f%%" [expr {100.0 * $by_area}] \
  [expr {100.0 * $slvt_limit}]]
if {$by_count > $slvt_limit} {
  fail [format "SLVT share by count %.1f%% is over %.0f%%" [expr {100.0 * $by_count}] [expr {100.0 * $slvt_limit}]]
}
if {$by_area > $slvt_limit} {
  fail [format "SLVT share by area %.1f%% is over %.0f%%" [expr {100.0 * $by_area}] [expr {100.0 * $slvt_limit}]]
}

# flops
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict set flops $inst ""
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr plain
  }
}
puts "check_layout: [dict size $flops] scan flops, $plain flops without scan"
if {$plain} {
  fail "$plain flops have no scan input"
}

# Repair and hold fixing may put buffers or inverter pairs on a link, so each link is followed through
# them to every SI pin and scan output that it reaches. A link must reach exactly one.
proc next_links {net} {
  set found {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match AND2* $master] &&
                 [[$iterm getMTerm] getName] eq "A" && [string match tps_scan_gate_* [$inst getName]])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# scan chains
set lengths {}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend inputs [$bterm getName]
  }
}
foreach name [lsort -dictionary $inputs] {
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    fail "$name is not connected"
    continue
  }
  set links [next_links [$bterm getNet]]
  set length 0
  set end ""
  while {[llength $links] == 1} {
    lassign [lindex $links 0] kind link
    if {$kind eq "port"} {
      set end [$link getName]
      break
    }
    if {[dict get $flops $link] ne ""} {
      fail "chain from $name meets [$link getName] a second time, first on [dict get $flops $link]"
      break
    }
    dict set flops $link $name
    incr length
    set output [$link findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set links {}
      break
    }
    set links [next_links [$output getNet]]
  }
  if {$end eq ""} {
    fail "chain from $name stops after $length flops at a net with [llength $links] scan loads"
    continue
  }
  lappend lengths $length
  puts "check_layout: chain $name to $end, $length flops"
}
set loose 0
dict for {flop chain} $flops {
  if {$chain eq ""} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops are on no chain"
}
puts "check_layout: [llength $lengths] chains against at most $chains_allowed"
if {![llength $lengths] || [llength $lengths] > $chains_allowed} {
  fail "[llength $lengths] complete chains, against 1 to $chains_allowed"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest ? double($longest - $shortest) / $shortest : 1.0}]
  puts [format "check_layout: chain lengths %d to %d flops, %.2f%% apart against at most %.0f%%" \
    $shortest $longest [expr {100.0 * $spread}] [expr {100.0 * $chain_spread}]]
  if {$spread > $chain_spread} {
    fail "chain lengths spread from $shortest to $longest flops"
  }
}

finish
