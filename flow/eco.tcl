source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# extracted parasitics
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {label} {
  puts "tps eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

eco_extract 5_2_route_eco_before
eco_report "before repair, extracted"

# threshold swaps
# A cell and its other flavours share footprint and pins, so a swap keeps every wire and needs no routing.
set widths [dict create]
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
}
# The global router's callbacks follow every swap, so they run inside its incremental mode; the guides it
# updates are not routed again.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(TPS_ECO_SETUP_MARGIN) -skip_last_gasp \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
global_route -end_incremental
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
eco_extract 5_2_route_eco_swapped
eco_report "after threshold swaps, extracted"

# sizing and buffering with an incremental route
# Buffers and new sizes move cells, so the nets they touch are routed again. On this block the router's first
# pass still walks the whole die (36 GB at 10% of it after 6 minutes at 4 threads, on route-3's database), so
# the step runs only when TPS_ECO_ROUTE is 1.
if {[env_var_exists_and_non_empty TPS_ECO_ROUTE] && $::env(TPS_ECO_ROUTE)} {
  # Only new and resized cells may move; the others are locked through legalization and placed again after.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repair
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of the nets that changed
  # A net keeps its routing unless one of its cells is new, resized or moved.
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "tps eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
  global_route -end_incremental

  # detailed route of the changed nets
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set arguments [concat $arguments $::env(DETAILED_ROUTE_ARGS)]
  }
  detailed_route {*}$arguments
  if {![design_is_routed]} {
    utl::error FLW 940 "nets are left unrouted after the ECO"
  }
}

eco_extract 5_2_route_eco_after
eco_report "after repair, extracted"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
