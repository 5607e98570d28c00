source constraints/tps_at_speed.sdc

# The port branch's clock gate has its enable tied on, and OpenSTA then passes no edge through the gate,
# which would leave the port registers untimed and without a clock tree. The flow hides the tie from the
# timer, and the enable pin is left as the one endpoint with nothing to time.
set_logic_dc [get_pins u_clock_gate_free.*/ENA]

# The flow leaves scan_en and test_mode free, so that repair sees the shift paths too. Their tester budget
# is met over five periods, and hold is checked at the launching edge as it is in shift.
set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode scan_in[*]}]
# hold stays at the launching edge
set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode scan_in[*]}]
# scan_out is strobed by the tester, as in the at-speed modes
set_multicycle_path -setup 5 -to [get_ports {scan_out[*]}]
# hold stays at the launching edge
set_multicycle_path -hold 4 -to [get_ports {scan_out[*]}]
# Each chain ends in an AND gate with test_mode. func, capture and bist hold test_mode by case analysis, and
# shift times its path to scan_out against two 4 ns tester budgets in the 10 ns shift period. At this
# clock the two budgets cannot fit in 5 cycles, so the flow leaves that path to the shift mode.
# The gates are made after the tree (flow/scan_restitch.tcl), which reads this file again; before that
# no path runs from test_mode to scan_out, and the exception is left out.
if {[llength [get_cells -quiet tps_scan_gate_*]] > 0} {
  set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[*]}]
}
