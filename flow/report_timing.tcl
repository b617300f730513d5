# Worst setup slack per clock at the slow corner, with the three worst paths, on one stage's database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BTX_STAGE).odb $::env(BTX_STAGE_SDC).sdc
estimate_parasitics -placement

puts "instances [llength [get_cells *]]"
report_design_area
foreach group {clk_sample clk_fabric asynchronous {path delay}} {
  set paths [find_timing_paths -path_group $group -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -corner slow]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "worst %-12s %8.3f  %s -> %s" $group [get_property $path slack] $start $end]
  }
}

# Functional paths alone: scan_en and test_mode are static in every mode that sign-off times.
set functional_starts [concat [all_registers -clock_pins] [get_ports {tref_* sym_* ahb_* scan_in*}]]
foreach clock {clk_sample clk_fabric} {
  set paths [find_timing_paths -from $functional_starts -path_group $clock -sort_by_slack \
    -group_path_count 3 -endpoint_path_count 1 -corner slow]
  foreach path $paths {
    puts [format "worst functional %-10s %8.3f  %s -> %s" $clock [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_tns -digits 3
report_worst_slack -max -digits 3
report_checks -path_delay max -corner slow -path_group clk_sample -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
