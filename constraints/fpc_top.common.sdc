# interfaces
set dedup_inputs [get_ports -filter "direction == input" dp_*]
set dedup_outputs [get_ports -filter "direction == output" dp_*]
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set flash_inputs [get_ports fw_in*]
set flash_outputs [get_ports fw_out*]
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

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The slice's view gives its input pins no transition limit, and R23 drove
# u_slice_3/req_valid at 334 ps unseen. The slice buffers every input with
# a kit cell, and the kit's limit of 320 ps is set on the whole design.
set_max_transition 320 [current_design]

# The slices tie these outputs, so their timing model has no arc from them
# and the hub registers behind them would count as unconstrained. The values
# are the slice's own: entry numbers below 12, and a written-back entry
# valid with its dirty bit clear.
set_case_analysis 0 [get_pins u_slice_*/ar_id[4]]
set_case_analysis 0 [get_pins u_slice_*/wb_id[4]]
set_case_analysis 0 [get_pins u_slice_*/wb_entry[126]]
set_case_analysis 1 [get_pins u_slice_*/wb_entry[127]]
