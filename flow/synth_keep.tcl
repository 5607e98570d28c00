# Register names kept for the comparison with the RTL (SYNTH_CANONICALIZE_TCL, when TPS_SYNTH_KEEP is 1).
# Register arrays become words of flops under the array's own name before synthesis can pack them into
# wider words, and each flop is kept, so that equal registers (per-unit reset copies, address copies) are
# not merged into one and every RTL register keeps a partner of its name in the netlist.
set tps_flops {t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$sdffce t:$aldff t:$aldffe t:$dffsr t:$dffsre}
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
yosys setattr -set keep 1 {*}$tps_flops
yosys select -count {*}$tps_flops
