# Run through the flow's 'run' target, so that the flow's settings are in the environment.

set results $::env(RESULTS_DIR)
set placed [expr {[info exists ::env(TPS_PLACED)] ? $::env(TPS_PLACED) : "3_place.odb"}]
set start [expr {[info exists ::env(TPS_START)] ? $::env(TPS_START) : "2_1_floorplan.odb"}]
set failures 0
proc fail {message} {
  incr ::failures
  puts "check_floorplan: FAIL $message"
}
proc note {message} {
  puts "check_floorplan: $message"
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# targets
set utilization 0.54
set aspect 1.6
set halo 1.0
set pin_channel 10.0
set chains_allowed 16
set chain_spread 0.10

# settings
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![info exists ::env($name)] || $::env($name) ne $wanted} {
    fail "$name is [expr {[info exists ::env($name)] ? $::env($name) : "unset"}], not $wanted"
  }
}
if {$::env(TPS_UTILIZATION) != $utilization || $::env(TPS_ASPECT) != $aspect} {
  fail "the flow sizes the core for $::env(TPS_UTILIZATION) at $::env(TPS_ASPECT):1"
}
if {$::env(MACRO_ROWS_HALO_X) < $halo || $::env(MACRO_ROWS_HALO_Y) < $halo} {
  fail "macro row halo $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) is under $halo um"
}

# starting utilization
set begin [odb::dbDatabase_create]
odb::read_db $begin [file join $results $start]
set block [[$begin getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set start_utilization [expr {$area / ($core_width * $core_height)}]
note [format "start utilization %.3f, core %.3f x %.3f um (%.3f:1)" $start_utilization $core_width $core_height \
  [expr {$core_width / $core_height}]]
if {abs($start_utilization - $utilization) > 0.01} {
  fail [format "start utilization %.3f is not %.2f" $start_utilization $utilization]
}
if {abs($core_width / $core_height - $aspect) > 0.02} {
  fail [format "core aspect %.3f is not %.1f" [expr {$core_width / $core_height}] $aspect]
}

# placed database
read_db [file join $results $placed]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macros in $placed"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "[$inst getName] is turned [$inst getOrient]"
  }
  if {[$box yMax] != [$core yMax] && [$box yMin] != [$core yMin]} {
    fail "[$inst getName] touches neither the north nor the south core edge"
  }
}

# keep-outs
# No row may come within the halo of a macro, and a gap narrower than a pin channel between macros whose
# pins face away from it must carry a hard placement blockage.
set halo_dbu [expr {round($halo * $dbu) - 1}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_dbu && [$box xMin] - $halo_dbu < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] + $halo_dbu && [$box yMin] - $halo_dbu < [$row_box yMax]} {
      fail "row [$row getName] reaches into the halo of [$inst getName]"
      break
    }
  }
}
foreach edge {north south} {
  set row {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {($edge eq "north") == ([$box yMax] == [$core yMax])} {
      lappend row [list $inst [$box xMin]]
    }
  }
  set row [lmap item [lsort -integer -index 1 $row] {lindex $item 0}]
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set gap [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    set facing [expr {([$left getOrient] eq "MY") + ([$right getOrient] eq "R0")}]
    if {$gap < 0} {
      fail "[$left getName] overlaps [$right getName]"
      continue
    }
    if {$facing && $gap < $pin_channel} {
      fail [format "pin channel between %s and %s is %.2f um" [$left getName] [$right getName] $gap]
    }
    if {!$facing && $gap < $pin_channel} {
      set covered 0
      foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {![$blockage isSoft] && [$blocked xMin] <= [$left_box xMax] && [$blocked xMax] >= [$right_box xMin]
            && [$blocked yMin] < [$left_box yMax] && [$blocked yMax] > [$left_box yMin]} {
          set covered 1
        }
      }
      if {!$covered} {
        fail [format "back-to-back gap of %.2f um between %s and %s has no blockage" $gap [$left getName] \
          [$right getName]]
      }
    }
  }
}

# pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fail "port $name is not placed"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
    continue
  }
  if {[[$box getTechLayer] getRoutingLevel] > 7} {
    fail "port $name is on $layer, above M7"
  }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {[string match in_* $name]} {
    set wanted west
  } elseif {[string match out_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, not the $wanted edge"
  }
  if {$name in {clk rst_n}} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    if {$offset > 0.05 * [$die dx]} {
      fail [format "port %s is %.1f um from the middle of the south edge" $name [um $offset]]
    }
  }
}

# supply layers
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net_name has no straps on $layer"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  } elseif {[string match SDFH* $master]} {
    dict set flops $inst 0
  }
}
note "[dict size $flops] scan flops"

# chains
# Each chain is traced from its scan_in port through buffers and inverters from one SI pin to the next.
proc next_links {net} {
  set found {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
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
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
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

set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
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
    if {![dict exists $flops $link] || [dict get $flops $link]} {
      fail "chain from [$bterm getName] loops or leaves the scan flops at [$link getName]"
      break
    }
    dict set flops $link 1
    incr length
    set links [next_links [[$link findITerm QN] getNet]]
  }
  if {$end eq ""} {
    if {$length} {
      fail "chain from [$bterm getName] ends after $length flops without reaching a scan output"
    }
    continue
  }
  lappend lengths $length
  note "chain [$bterm getName] -> $end: $length flops"
}
set loose [llength [lsearch -all -exact [dict values $flops] 0]]
if {$loose} {
  fail "$loose scan flops are on no chain"
}
if {![llength $lengths] || [llength $lengths] > $chains_allowed} {
  fail "[llength $lengths] chains, against at most $chains_allowed"
} elseif {[tcl::mathfunc::max {*}$lengths] > (1 + $chain_spread) * [tcl::mathfunc::min {*}$lengths]} {
  fail "chain lengths spread from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

if {$failures} {
  utl::error FLW 940 "$failures floorplan or scan checks failed on $placed"
}
note "$placed passes"
