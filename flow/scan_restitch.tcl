# Chains are stitched by placement before the tree, so neighbours in a chain often hang on different leaf
# nets and each such link misses hold by the skew between the leaves. Here every chain keeps its flops and
# its ends, and is stitched again with the flops of one leaf net next to each other. The leaf groups follow
# each other in the order of their mean position in the old chain, so the chain keeps its path.
set block [ord::get_db_block]

proc scan_next {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return ""
}

proc port_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# The input of whatever drives a scan-out port: the port itself or the port's own output buffer.
proc out_driver {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getBTerms]] == 1} {
        return [$inst findITerm A]
      }
    }
  }
  return $bterm
}

# Each chain ends in an AND gate with test_mode, so that scan_out stays low in functional mode, as the
# interface states. The gate sits between the last flop and the port (or its output buffer) and is made
# once: a second pass finds it by name and only moves its chain input.
proc chain_end_gate {bterm index test_net} {
  set block [ord::get_db_block]
  set name tps_scan_gate_$index
  set gate [$block findInst $name]
  if {$gate ne "NULL"} {
    return [$gate findITerm A]
  }
  set driver [out_driver $bterm]
  set master [[ord::get_db] findMaster $::tps_scan_gate_cell]
  if {$master eq "NULL"} {
    utl::error FLW 933 "no master $::tps_scan_gate_cell for the chain-end gates"
  }
  set gate [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_y]
  # The gate goes where its load is, the output buffer or the port's pin, inside the core; the detailed
  # placement that follows makes it legal.
  if {$driver eq $bterm} {
    set box [$bterm getBBox]
  } else {
    set box [[$driver getInst] getBBox]
  }
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $driver disconnect
  $driver connect $output
  [$gate findITerm Y] connect $output
  [$gate findITerm B] connect $test_net
  return [$gate findITerm A]
}

# Buffers left with no load after the new links, and the nets they drove.
proc drop_idle_buffers {} {
  set dropped 1
  set count 0
  while {$dropped} {
    set dropped 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set dropped 1
        incr count
      }
    }
  }
  return $count
}

set ::tps_scan_gate_cell AND2x2_ASAP7_75t_L
set test_net [port_net [$block findBTerm test_mode]]
set ins [lmap port [get_ports {scan_in[*]}] {$block findBTerm [get_name $port]}]
set moved 0
set groups_total 0
set lengths {}
foreach in $ins {
  set out [$block findBTerm [string map {scan_in scan_out} [$in getName]]]
  set head [port_net $in]

  # chain as stitched
  set order {}
  set net $head
  while {[set flop [scan_next $net]] ne ""} {
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $order] > 100000} {
      utl::error FLW 931 "scan chain from [$in getName] does not end"
    }
  }
  if {[llength $order] == 0} {
    utl::error FLW 932 "no scan flop behind [$in getName]"
  }

  # leaf groups
  set positions [dict create]
  set index 0
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend positions $leaf [list $index $flop]
    incr index
  }
  set groups {}
  dict for {leaf members} $positions {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend groups [list [expr {double($total) / [llength $members]}] [lmap member $members {lindex $member 1}]]
  }
  set new_order {}
  foreach group [lsort -real -index 0 $groups] {
    lappend new_order {*}[lindex $group 1]
  }
  incr groups_total [llength $groups]

  # A synchronizer's first stage never ends a chain, so that it keeps a single load.
  if {[string match *u_sync*stage_1* [[lindex $new_order end] getName]]} {
    set new_order [concat [lrange $new_order 0 end-2] [lindex $new_order end] [lindex $new_order end-1]]
  }

  # stitch
  set previous $head
  foreach flop $new_order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  regexp {\[([0-9]+)\]} [$in getName] -> index
  set end [chain_end_gate $out $index $test_net]
  if {[$end getNet] ne $previous} {
    $end disconnect
    $end connect $previous
  }
  lappend lengths [llength $new_order]
}
set dropped [drop_idle_buffers]

estimate_parasitics -placement
puts "tps scan: [llength $ins] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops\
  restitched in $groups_total leaf groups, $moved scan inputs moved, $dropped idle buffers removed"
