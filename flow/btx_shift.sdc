# MODE
set sample_period 40.0
set fabric_period 40.0
set test_value 1

source flow/btx_common.sdc
