# MODE
set sample_period 40.0
set fabric_period 40.0
set test_value 1

source flow/btx_common.sdc

# RESETS
# In test mode the reset synchronizers pass the pins straight through, so each reset also reaches
# the other domain's crossing synchronizer as data. The resets are held released while the chains
# shift, and take the scan ports' budget against their own clock.
set_input_delay {*}$sample_mean -max $sample_scan_budget [get_ports rst_sample_n]
set_input_delay {*}$fabric_mean -max $fabric_scan_budget [get_ports rst_fabric_n]
