set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
# Each flop counts at the size of its scan twin, because the scan swap follows the floorplan and the
# starting utilization is that of the design with scan in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core outline
# The height is a whole number of 2.16 um steps, which keeps rows, rail pairs and the macros' M4 pin
# tracks aligned at both core edges. The width is a multiple of 0.432 um (site and M5 pitch) and is rounded
# up, so the utilization stays at or just under the target.
set utilization $::env(TPS_UTILIZATION)
set aspect $::env(TPS_ASPECT)
set margin $::env(TPS_CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height_step 2.16
set width_step 0.432
set core_height [expr {round(sqrt($core_area / $aspect) / $height_step) * $height_step}]
set core_width [expr {ceil($core_area / $core_height / $width_step) * $width_step}]

# The outline is frozen with the RTL: from then on the core keeps the size that was derived at freeze.
if {[info exists ::env(TPS_CORE_WIDTH)] && [info exists ::env(TPS_CORE_HEIGHT)]} {
  set core_width $::env(TPS_CORE_WIDTH)
  set core_height $::env(TPS_CORE_HEIGHT)
}

set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_ux $die_uy]

puts [format "tps floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
