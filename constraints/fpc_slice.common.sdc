# interfaces
set core_inputs [get_ports -filter "direction == input" {req_* rsp_credit ar_credit wb_credit r_* b_*}]
set strap_inputs [get_ports slice_id]
set core_outputs [get_ports -filter "direction == output" {req_credit rsp_* ar_* wb_*}]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set resets [get_ports {rst_n ring_rst_n}]

# margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the kit's macros have a typical view only, derated twice as hard
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# boundary
# The timing model is written without drivers, because write_timing_model
# adds the clock driver's delay into every arc of the model.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 20 [all_outputs]
