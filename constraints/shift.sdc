# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/tps_environment.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# In shift every pin is on the tester, which drives and strobes it at 40% of the shift period. scan_en and
# test_mode are timed here, since shift is the only mode in which they move.

# ingress
set_input_delay {*}$outside -max 4000 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 4000 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# egress
set_input_delay {*}$outside -max 4000 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 4000 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]

# reset
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan and test pins
set_input_delay {*}$outside -max 4000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# bist pins
set_input_delay {*}$outside -max 4000 [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set_output_delay {*}$outside -max 4000 [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail[*]}]

# bist_start is resampled by u_sync_bist in this mode too, so it is bounded rather than timed to clk, as in
# the at-speed modes: its 4 ns outside delay plus one shift period to the first synchronizer stage. Without
# this the first stage read a 50.8 ps hold miss from the pin in shift (route-6's final database), on a path
# that the synchronizer exists to absorb.
set_max_delay 14000 -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]
