set views $::env(VIEWS)
set corner $::env(CORNER)

# views under a parent
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $views/tps.lef
read_liberty $views/tps_$corner.lib
read_verilog tps_parent.v
link_design tps_parent

set master [[ord::get_db] findMaster tps]
if {$master eq "NULL" || ![$master isBlock]} {
  puts "FAIL load $corner: tps is no block macro in the lef"
}
if {[llength [get_lib_cells -quiet */tps]] != 1} {
  puts "FAIL load $corner: the liberty gives no cell tps"
}
set instance [[ord::get_db_block] findInst u_tps]
set open 0
set joined 0
foreach term [$instance getITerms] {
  if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
  if {[$term getNet] eq "NULL"} { incr open } else { incr joined }
}
set ports [llength [[ord::get_db_block] getBTerms]]
if {$open || $joined != $ports} {
  puts "FAIL load $corner: u_tps joins $joined of the parent's $ports ports and leaves $open pins open"
}
puts "load: $corner done"

# port budgets in func mode, setup and hold, with each corner's model
# The clock stays ideal. The timer then takes the model's clock tree path arcs off its setup, hold and
# clock-to-output arcs, so the external delays count from the registers' clock as the budgets do.
source budgets.tcl
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

proc slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} { return "" }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

foreach budget $budgets {
  lassign $budget pattern input_budget output_budget load
  set inputs [lsearch -all -inline -glob [lmap port [all_inputs -no_clocks] {get_name $port}] $pattern]
  set outputs [lsearch -all -inline -glob [lmap port [all_outputs] {get_name $port}] $pattern]
  if {[llength $inputs]} {
    set_input_delay -clock clk -max $input_budget [get_ports $inputs]
    set_input_delay -clock clk -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay -clock clk -max $output_budget [get_ports $outputs]
    set_output_delay -clock clk -min 0 [get_ports $outputs]
    set_load $load [get_ports $outputs]
  }

  foreach side {max min} {
    set worst ""
    set worst_port ""
    set misses 0
    set untimed {}
    foreach port [concat $inputs $outputs] {
      set from [expr {$port in $inputs ? "-from" : "-to"}]
      set value [slack $from [get_ports $port] -path_delay $side]
      if {$value eq ""} {
        lappend untimed $port
        continue
      }
      if {$value < 0} { incr misses }
      if {$worst eq "" || $value < $worst} {
        set worst $value
        set worst_port $port
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set shown [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]
    puts "budget: $corner $pattern $check, [expr {[llength $inputs] + [llength $outputs]}] ports, worst slack $shown at $worst_port"
    if {[llength $untimed]} {
      puts "FAIL budget $corner $pattern $check: no arc at [llength $untimed] ports ([lrange $untimed 0 5])"
    }
    if {$misses} {
      puts "FAIL budget $corner $pattern $check: $misses ports over the budget"
    }
  }
}
