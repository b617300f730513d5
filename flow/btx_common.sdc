# CLOCKS
# The mode file sets sample_period, fabric_period and test_value, and sources this file by a path
# from the project root, where both the flow and sign-off run.
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup 0.26 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# TEST CONTROLS
# Sign-off holds scan_en and test_mode at the mode's value. The flow reads this file without
# SIGNOFF_MODE and leaves both free, so that scan shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  # scan_en and test_mode are static in each mode: 0 in func, 1 in shift
  set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set sample_mean [at_mean_arrival clk_sample]
set fabric_mean [at_mean_arrival clk_fabric]
set fastest_period [expr {min($sample_period, $fabric_period)}]

# clk_sample: time reference
set tref_inputs [get_ports {tref_load tref_time[*]}]
set_input_delay {*}$sample_mean -max 3.0 $tref_inputs
set_input_delay {*}$sample_mean -min 0.0 $tref_inputs

# clk_sample: mapper stream
set sym_inputs [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$sample_mean -max 4.3 $sym_inputs
set_input_delay {*}$sample_mean -min 0.0 $sym_inputs
set_output_delay {*}$sample_mean -max 4.3 [get_ports sym_ready]
set_output_delay {*}$sample_mean -min 0.0 [get_ports sym_ready]

# clk_sample: DAC port, in the functional mode against the clock at its pin as the DAC sees it
set dac_outputs [get_ports {dac_i[*] dac_q[*] dac_txen}]
set dac_clock [expr {$test_value ? $sample_mean : [list -clock clk_sample]}]
set_output_delay {*}$dac_clock -max 3.5 $dac_outputs
set_output_delay {*}$dac_clock -min 0.0 $dac_outputs

# clk_sample: scan chains 0 to 6, at 40% of the period each way
set sample_scan_budget [expr {0.4 * $sample_period}]
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sample_mean -max $sample_scan_budget $sample_scan_in
set_input_delay {*}$sample_mean -min 0.0 $sample_scan_in
set_output_delay {*}$sample_mean -max $sample_scan_budget $sample_scan_out
set_output_delay {*}$sample_mean -min 0.0 $sample_scan_out

# clk_sample: test controls, which reach the fabric domain as a crossing
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$sample_mean -max $sample_scan_budget $test_controls
set_input_delay {*}$sample_mean -min 0.0 $test_controls

# clk_fabric: AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_mean -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_mean -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_mean -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_mean -min 0.0 $ahb_outputs

# clk_fabric: interrupt
set_output_delay {*}$fabric_mean -max 9.0 [get_ports irq]
set_output_delay {*}$fabric_mean -min 0.0 [get_ports irq]

# clk_fabric: scan chain 7
set fabric_scan_budget [expr {0.4 * $fabric_period}]
set_input_delay {*}$fabric_mean -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_mean -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_mean -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_mean -min 0.0 [get_ports {scan_out[7]}]

# RESETS
set resets [get_ports {rst_sample_n rst_fabric_n}]
# Resets are asserted asynchronously and released through btx_reset_sync, so one period of the faster clock bounds them.
set_max_delay -ignore_clock_latency $fastest_period -from $resets
# Release is timed from the synchronizer's last stage, so the raw reset needs no hold check.
set_false_path -hold -from $resets

# CROSSINGS
# Paths from clk_sample to clk_fabric end in a btx_sync first stage or in data held behind a handshake, so one period of the faster clock bounds them.
set_max_delay -ignore_clock_latency $fastest_period -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# Paths from clk_fabric to clk_sample end in a btx_sync first stage or in data held behind a handshake, so one period of the faster clock bounds them.
set_max_delay -ignore_clock_latency $fastest_period -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
# clk_sample and clk_fabric have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# clk_fabric and clk_sample have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
