# The flow runs this twice at most (flow/flow.mk): the threshold swaps alone on the routed database, then, only
# if that leaves something open, the route step on the swapped database (TPS_ECO_INPUT, TPS_ECO_SPEF).
source $::env(SCRIPTS_DIR)/load.tcl
set eco_input 5_2_route_routed.odb
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco_before.spef
if {[env_var_exists_and_non_empty TPS_ECO_INPUT]} {
  set eco_input $::env(TPS_ECO_INPUT)
  set eco_spef $::env(RESULTS_DIR)/$::env(TPS_ECO_SPEF)
}
load_design $eco_input 5_1_grt.sdc
source $::env(TPS_ROOT)/flow/port_buffers.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# extracted parasitics
# They come from a session of their own (flow/eco_extract.tcl). After extraction and a cell swap in one session,
# the global router crashed reading wires (route-6's ECO, twice), so this session extracts only at its end,
# after the database is written.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}

proc eco_report {label} {
  puts "tps eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

eco_report "before repair, extracted"

# threshold swaps
# A cell and its other flavours share footprint and pins, so a swap keeps every wire and needs no routing.
set widths [dict create]
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
}
# Without the route step the swaps run outside the global router's incremental mode: at its end the router
# drops the wires of every net it saw change, and route-6's ECO left 10 nets unrouted that way, a clock net among
# them. With the route step the router's incremental mode starts here, before any change, since starting it after
# the swaps crashed in the router's net setup (route-6's ECO); the nets it drops are then routed again.
set eco_route [expr {[env_var_exists_and_non_empty TPS_ECO_ROUTE] && $::env(TPS_ECO_ROUTE)}]
# The resizer's own threshold swaps run only in the route step: outside the router's incremental mode, the
# resizer's first swap stopped the session (signal 11 in GlobalRouter::addDirtyNet, called from the database's
# callback on swapMaster; route-9's swap pass). The footprint-equal swaps below serve the swap pass.
if {$eco_route} {
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin $::env(TPS_ECO_SETUP_MARGIN) -skip_last_gasp \
    -repair_tns $::env(TNS_END_PERCENT) -verbose
}

# footprint-equal swaps that the resizer leaves out
# The resizer's threshold swaps keep registers (the scan flops are on the don't-use list, since the scan swap
# places them) and repair no slew. Route-6's two setup misses ran through SLVT logic only into LVT scan flops, and
# its seven slew misses hung on LVT buffers, so the resizer swapped nothing. Each cell on a failing setup path and
# each driver of a net with a slew miss moves to the SLVT flavour of its footprint.
proc eco_faster {inst} {
  set master [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
    return 0
  }
  replace_cell $inst [lindex [get_lib_cells */$faster] 0]
  return 1
}

proc eco_setup_swaps {} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        incr count [eco_faster [$pin instance]]
      }
    }
  }
  return $count
}

proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      lappend names $name
    }
  }
  if {[llength $names] != [sta::max_slew_violation_count]} {
    utl::error FLW 942 "read [llength $names] slew misses of [sta::max_slew_violation_count] from:\n$text"
  }
  return $names
}

proc eco_slew_swaps {} {
  set count 0
  foreach name [eco_slew_pins] {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      incr count [eco_faster [$driver instance]]
    }
  }
  return $count
}

set setup_swaps [eco_setup_swaps]
puts "tps eco: $setup_swaps cells on failing setup paths swapped to SLVT"
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set count [eco_slew_swaps]
  incr slew_swaps $count
  if {$count == 0} {
    break
  }
}
puts "tps eco: $slew_swaps drivers of slew misses swapped to SLVT"
set swapped 0
foreach inst [$block getInsts] {
  lassign [dict get $widths [$inst getName]] master width
  if {[[$inst getMaster] getName] ne $master} {
    incr swapped
    if {[[$inst getMaster] getWidth] != $width} {
      utl::error FLW 941 "[$inst getName] changed width from $master to [[$inst getMaster] getName]"
    }
  }
}
puts "tps eco: $swapped cells swapped to another threshold flavour"
eco_report "after threshold swaps, extracted wires"

# sizing and buffering with an incremental route
# Buffers and new sizes move cells, so the nets they touch are routed again. On this block the router's first
# pass still walks the whole die (36 GB at 10% of it after 6 minutes at 4 threads, on route-3's database), so
# the step runs only when TPS_ECO_ROUTE is 1.
if {$eco_route} {
  # Only new and resized cells may move; the others are locked through legalization and placed again after.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Each cell's master, place and nets, to find what the repair changed: a resized or moved cell, and a pin
  # swap or a buffer that moves a pin to another net.
  proc eco_signature {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco_signature $inst]
  }

  # port buffers (flow/port_buffers.tcl): the tree's post-step gives the scan_out ports theirs, so this finds none
  # unless a stage after it left a port without one
  set port_buffers [tps_buffer_output_ports $::env(TPS_PORT_BUFFER)]
  puts "tps eco: $port_buffers output ports buffered"

  # clock leaves
  # Sign-off found 19 register clock pins over the 60 ps clock slew at TT on route-6, all in u_bist: the tree put
  # four leaf buffers of the gated BIST clock at one spot, at the east end of sinks that spread 70 um to the west.
  # The wire sets the slew there (74.4 ps at TT, 78.9 at SS), so more drive does not help: each leaf driver with a
  # register clock pin over TPS_ECO_CLOCK_SLEW_PS at the slow corner moves to the centre of its sinks.
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(TPS_ECO_CLOCK_SLEW_PS)
        || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [$driver instance]
      dict set leaves [get_full_name $inst] [get_full_name $net]
    }
  }
  # A leaf whose sinks all lie within TPS_CLOCK_LEAF_REACH_UM of the centre of their box has its buffer moved
  # there, with the tree's dummy loads (cells whose outputs drive nothing), which are not counted as sinks. A
  # leaf whose sinks spread further is split: its sinks are cut at the widest gap along the longer side of
  # their box, the buffer and its dummy loads move to the centre of the larger group, and a new buffer of the
  # same master, driven from the same net, takes the other group at its centre, so that both groups keep the
  # leaf's insertion delay. Route-12's route step moved ``clkbuf_4_11_0_bist_clk``, whose five registers lay in
  # two groups 117 um apart, to the mean of its loads, 88 um from one register: 95.8 ps at TT against the
  # specification's 60 ps, sign-off ``clocks`` failing (review row I21).
  proc eco_dummy_load {inst} {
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
  proc eco_centre {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  proc eco_reach {points centre} {
    lassign $centre cx cy
    set reach 0
    foreach point $points {
      set reach [expr {max($reach, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
    }
    return $reach
  }
  proc eco_place_at {inst centre} {
    lassign $centre x y
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
  set leaf_reach [expr {round($::env(TPS_CLOCK_LEAF_REACH_UM) * [$block getDbUnitsPerMicron])}]
  set moved_leaves 0
  set split_leaves 0
  dict for {inst_name net_name} $leaves {
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      utl::warn FLW 944 "clock slew miss behind $inst_name, which is no buffer, left as it is"
      continue
    }
    # sinks as {x y iterm}, at the centre of each load
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[eco_dummy_load $load]} {
        lappend dummies $load
        continue
      }
      set box [$load getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {![llength $sinks]} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    set centre [eco_centre $sinks]
    if {[llength $sinks] < 2 || [eco_reach $sinks $centre] <= $leaf_reach} {
      eco_place_at $inst $centre
      foreach dummy $dummies {
        eco_place_at $dummy $centre
      }
      puts [format "tps eco: clock leaf %s (%d sinks) moves from %.3f %.3f um to the centre of its sinks, %.3f %.3f um, reaching %.1f um" \
        $inst_name [llength $sinks] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {[lindex $centre 0] / 1000.0}] \
        [expr {[lindex $centre 1] / 1000.0}] [expr {[eco_reach $sinks $centre] / 1000.0}]]
      incr moved_leaves
      continue
    }
    # the cut at the widest gap along the longer side of the sinks' box
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set cut 1
    set gap -1
    for {set i 1} {$i < [llength $sinks]} {incr i} {
      set step [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set cut $i
      }
    }
    set low [lrange $sinks 0 [expr {$cut - 1}]]
    set high [lrange $sinks $cut end]
    if {[llength $low] >= [llength $high]} {
      set keep $low
      set take $high
    } else {
      set keep $high
      set take $low
    }
    set keep_centre [eco_centre $keep]
    set take_centre [eco_centre $take]
    eco_place_at $inst $keep_centre
    foreach dummy $dummies {
      eco_place_at $dummy $keep_centre
    }
    set input [$inst findITerm A]
    set parent [$input getNet]
    if {$parent eq "NULL"} {
      utl::error FLW 952 "clock leaf $inst_name has no input net"
    }
    # The buffer and its net take distinct names: a Verilog module holds one namespace for both, and a
    # netlist in which an instance and a net share a name does not read back.
    set name tps_eco_leaf_split_$split_leaves
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set leaf [odb::dbNet_create $block tps_eco_leaf_split_net_$split_leaves]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    foreach sink $take {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    eco_place_at $buffer $take_centre
    puts [format "tps eco: clock leaf %s (%d sinks) split: %d sinks stay, the buffer moving from %.3f %.3f um to %.3f %.3f um and reaching %.1f um; %d go to %s at %.3f %.3f um, reaching %.1f um" \
      $inst_name [llength $sinks] [llength $keep] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] \
      [expr {[lindex $keep_centre 0] / 1000.0}] [expr {[lindex $keep_centre 1] / 1000.0}] \
      [expr {[eco_reach $keep $keep_centre] / 1000.0}] [llength $take] $name \
      [expr {[lindex $take_centre 0] / 1000.0}] [expr {[lindex $take_centre 1] / 1000.0}] \
      [expr {[eco_reach $take $take_centre] / 1000.0}]]
    foreach group [list $keep $take] centre [list $keep_centre $take_centre] {
      if {[eco_reach $group $centre] > $leaf_reach} {
        utl::warn FLW 953 "a group of clock leaf $inst_name still reaches [expr {[eco_reach $group $centre] / 1000.0}] um after the split"
      }
    }
    incr split_leaves
  }
  puts "tps eco: $split_leaves clock leaves split"
  puts "tps eco: $moved_leaves clock leaf drivers moved"

  # loads of a net with slew misses split behind new buffers
  # Route-12's swap pass left 34 load pins over the 320 ps slew limit at the slow corner (up to 339 ps), all on
  # one net of 104 loads behind a BUFx24, already the strongest buffer, with 58 ps of setup slack through it.
  # repair_design, which sees the net's extracted parasitics, left it as it was. The loads of each net with a
  # slew miss are sorted along the longer side of their bounding box and split into groups of at most
  # TPS_ECO_SPLIT_LOADS, each behind a new buffer of TPS_ECO_SPLIT_BUFFER at the group's centre.
  set split_nets [dict create]
  foreach name [eco_slew_pins] {
    set net [get_nets -of_objects [get_pins $name]]
    dict set split_nets [get_full_name $net] $net
  }
  set split_buffers 0
  dict for {net_name net} $split_nets {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      lappend loads [list $x $y $pin]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {max(2, ([llength $loads] + $::env(TPS_ECO_SPLIT_LOADS) - 1) / $::env(TPS_ECO_SPLIT_LOADS))}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set tag [regsub -all {[^A-Za-z0-9]} $net_name _]
    for {set group 0} {$group < $groups} {incr group} {
      set chunk [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {![llength $chunk]} {
        continue
      }
      set cx [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 0}]] / [llength $chunk] / 1000.0}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 1}]] / [llength $chunk] / 1000.0}]
      insert_buffer -buffer_cell $::env(TPS_ECO_SPLIT_BUFFER) -load_pins [lmap load $chunk {lindex $load 2}] \
        -location [list $cx $cy] -buffer_name tps_eco_split_${tag}_$group -net_name tps_eco_split_net_${tag}_$group
      incr split_buffers
      puts "tps eco: [llength $chunk] loads of $net_name behind tps_eco_split_${tag}_$group at $cx $cy um"
    }
  }
  puts "tps eco: [dict size $split_nets] nets with slew misses split behind $split_buffers buffers"

  # Pins on which an earlier session of this ECO stopped with DRT-1231 (5_2_route_eco_access.txt, written below)
  # are handled as those named in TPS_ECO_SHIFT_INSTS and TPS_ECO_REROUTE_PINS.
  set access_file $::env(RESULTS_DIR)/5_2_route_eco_access.txt
  set access_pins {}
  if {[file exists $access_file]} {
    set file [open $access_file]
    set access_pins [lsearch -all -inline -not [split [read $file] "\n"] {}]
    close $file
  }
  set shift_insts {}
  if {[env_var_exists_and_non_empty TPS_ECO_SHIFT_INSTS]} {
    set shift_insts $::env(TPS_ECO_SHIFT_INSTS)
  }
  set reroute_pins {}
  if {[env_var_exists_and_non_empty TPS_ECO_REROUTE_PINS]} {
    set reroute_pins $::env(TPS_ECO_REROUTE_PINS)
  }
  foreach pin $access_pins {
    puts "tps eco: $pin stopped an earlier session of this ECO with DRT-1231"
    lappend shift_insts [string range $pin 0 [expr {[string last / $pin] - 1}]]
    lappend reroute_pins $pin
  }

  # cells moved aside
  # Route-6's ECO stopped in detailed routing with DRT-1231 on u_ingress.queue_head[77]/SE three times in the
  # same window, once after that pin's net had lost its wires (2dd3090), so the flop's place, not its net's
  # wires, decides it. Each cell named in TPS_ECO_SHIFT_INSTS moves two sites east, and its nets are routed again.
  if {[llength $shift_insts]} {
    foreach name $shift_insts {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        utl::error FLW 948 "no instance $name of TPS_ECO_SHIFT_INSTS"
      }
      lassign [$inst getLocation] x y
      set site [[[$inst getMaster] getSite] getWidth]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 2 * $site}] $y
      puts "tps eco: $name moves two sites east, from [expr {$x / 1000.0}] um"
    }
  }
  # These cells are placed, and their nets get global routes, before the repair: with them and the repair in one
  # incremental window the global router crashed in its net update at the window's end (route-6's ECO with
  # 2dd3090), while each of them alone in a window passed.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange [eco_signature $inst] 0 1]} {
      dpl::set_padding_inst $inst 1 1
    }
  }
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental

  # repair
  # Nets that the repair changes get parasitics estimated from placement, and the others keep the extracted
  # ones. With the global router's estimate the resizer looks for global routes that the routed database does
  # not keep (RSZ-0074 on route-6's database).
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_spef
  }
  repair_design -verbose
  # The margins are the ECO's own, so that only the paths that the extraction left short are touched.
  repair_timing -setup -setup_margin $::env(TPS_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
  repair_timing -hold -hold_margin $::env(TPS_ECO_HOLD_MARGIN) -allow_setup_violations -verbose
  # New, resized and moved cells keep a site free on each side. Route-6's ECO, without it, stopped twice in
  # detailed routing with DRT-1231 (a pin without an access point).
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lrange [dict get $before $name] 0 1] ne [lrange [eco_signature $inst] 0 1]} {
      lappend padded $inst
    }
  }
  puts "tps eco: [llength $padded] new, resized or moved cells placed with a free site each side"
  foreach inst $padded {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # wires of the nets that changed
  # A net keeps its routing unless one of its cells is new, resized or moved, or one of its pins moved to
  # another net; both the old and the new nets of such a cell are routed again.
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [eco_signature $inst]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq $now} {
        continue
      }
      set names [concat [lindex [dict get $before $name] 2] [lindex $now 2]]
    } else {
      set names [lindex $now 2]
    }
    incr changed
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name $net
      }
    }
  }
  # Neighbours of a new, resized or moved cell are routed again too. Route-6's ECO stopped 40 minutes into
  # detailed routing with DRT-1231 on a scan-enable pin of an untouched flop (u_ingress.queue_head[77]), whose
  # access the new cells beside it had taken. Cells within TPS_ECO_NEIGHBOUR_UM of such a cell lose their nets'
  # wires. A cell that only has a pin on another net keeps its place and shape, so its neighbours keep theirs:
  # route-12's 104 loads moved behind new buffers brought 1,122 neighbour nets in (scan-enable nets of up to 44
  # pins among them), and its route stopped twice with DRT-1231 on scan-enable pins of untouched flops 39 to
  # 48 um from any moved cell.
  set reach [expr {round($::env(TPS_ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
  set bin [expr {10 * $reach}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange [eco_signature $inst] 0 1]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} {
          continue
        }
        foreach other [dict get $bins "$bx,$by"] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
              dict set touched [$net getName] $net
              incr neighbours
            }
          }
        }
      }
    }
  }
  puts "tps eco: $neighbours nets of neighbouring cells to route again"
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Nets named in TPS_ECO_REROUTE_PINS lose their wires too: a net with wires whose pin's access points fall
  # outside a router window stops the incremental route with DRT-1231 (route-6's ECO on
  # u_ingress.queue_head[77]/SE, an untouched scan-enable net, twice); without wires it is routed from its guides.
  proc eco_pin_net {block name} {
    set slash [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL"} {
      return NULL
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  if {[llength $reroute_pins]} {
    foreach name $reroute_pins {
      set net [eco_pin_net $block $name]
      if {$net eq "NULL"} {
        utl::error FLW 945 "no net on pin $name of TPS_ECO_REROUTE_PINS"
      }
      dict set touched [$net getName] $net
    }
  }
  puts "tps eco: $changed cells new, resized, moved or connected anew, [dict size $touched] nets to route again"
  # guides for the nets without wires
  global_route -end_incremental

  # detailed route of the changed nets
  # the flow's own router arguments (detail_route.tcl)
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set arguments [concat $arguments $::env(DETAILED_ROUTE_ARGS)]
  }
  # A DRT-1231 (a pin without an access point) stops the route. The pin is read from the router's messages,
  # since the error itself carries only its code, and is added to 5_2_route_eco_access.txt; the flow then runs
  # the route step again in a new session (flow/flow.mk), which moves that pin's cell and routes its net again as
  # for the pins named in TPS_ECO_REROUTE_PINS. A second detailed_route in the same session, after the stop,
  # found 20,608 violations at 60% of its first pass where the first had found 610 (route-12's ECO at 089bfd4),
  # so the router is not run twice in one session.
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    # A pin met before is not added again, so the flow does not run the step again for it.
    if {[regexp {Pin (\S+) does not have access point} $text -> pin]
        && [set pin [string map {\\ {}} $pin]] ni $access_pins} {
      set file [open $access_file a]
      puts $file $pin
      close $file
      puts "tps eco: DRT-1231 on $pin, added to [file tail $access_file]"
    }
    utl::error FLW 946 "detailed routing in the ECO stopped: $message"
  }
  # Rerouted nets can break the antenna rule again, so repair and route again as the routing stage does.
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$arguments
    incr rounds
  }
}
if {![design_is_routed]} {
  utl::error FLW 940 "nets are left unrouted after the ECO"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco_after.spef
}
eco_report "after repair, extracted"

# what is left open, one line for each class, for the flow's choice of the route step; an empty file when
# nothing is
set open {}
set setup [worst_slack -max]
if {$setup < 0} {
  lappend open "setup worst slack $setup"
}
set hold [worst_slack -min]
if {$hold < 0} {
  lappend open "hold worst slack $hold"
}
foreach {class count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] "unbuffered output ports" [llength [tps_unbuffered_output_ports]]] {
  if {$count > 0} {
    lappend open "$class $count"
  }
}
set clock_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(TPS_ECO_CLOCK_SLEW_PS)
      && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    incr clock_pins
  }
}
if {$clock_pins > 0} {
  lappend open "register clock pins over $::env(TPS_ECO_CLOCK_SLEW_PS) ps $clock_pins"
}
set file [open $::env(RESULTS_DIR)/5_2_route_eco_open.txt w]
foreach line $open {
  puts $file $line
}
close $file
puts "tps eco: open after this pass: [expr {[llength $open] ? [join $open {; }] : {nothing}}]"
