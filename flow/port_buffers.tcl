# output port buffers
# Every output port driven by anything but a buffer gets a buffer of the given master, named
# tps_port_buffer_<port>, placed at its driver; a detailed placement must follow. The scan stitch gates each
# chain end with test_mode after the flow has buffered the ports, so route-6 left the 16 scan_out ports driven
# by their AND gates (sign-off: "16 ports meet logic with no buffer or pad between"). Read by the tree's
# post-step (flow/cts_post.tcl) after the restitch and by the post-route ECO (flow/eco.tcl). Returns the count.
proc tps_buffer_output_ports {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 943 "no master $master_name for port buffers"
  }
  set count 0
  foreach entry [tps_unbuffered_output_ports] {
    lassign $entry bterm driver
    set net [$bterm getNet]
    set driver_inst [$driver getInst]
    set name [string map {[ _ ] _} [$bterm getName]]
    set inner [odb::dbNet_create $block "tps_port_net_$name"]
    set buffer [odb::dbInst_create $block $master "tps_port_buffer_$name"]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    lassign [$driver_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

# Each output port, with its one driver, that no buffer drives.
proc tps_unbuffered_output_ports {} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      continue
    }
    lappend ports [list $bterm $driver]
  }
  return $ports
}
