# MODE
set sample_period 8.68
set fabric_period 20.0
set test_value 0

source flow/btx_common.sdc
