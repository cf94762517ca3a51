# Both clock pins carry the column's test phase in the test modes, so one
# 100 MHz clock stands for the phase on both.
create_clock -name test_ph -period 10000 [get_ports {clk ring_clk}]

# shift mode, chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/fpc_slice.common.sdc
source /opt/signoff/sdc.tcl

# every port against the phase
set test [at_mean_arrival test_ph]
set inputs [concat $core_inputs $strap_inputs $ring_inputs $scan_inputs $resets]
set outputs [concat $core_outputs $ring_outputs $scan_outputs]
set_input_delay {*}$test -max 4000 $inputs
set_input_delay {*}$test -min 0 $inputs
set_output_delay {*}$test -max 4000 $outputs
set_output_delay {*}$test -min 0 $outputs
