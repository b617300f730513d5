# MODE
# The 128 MHz grade: the functional mode with the sample clock at 7.8125 ns. Every other figure is
# the 115.2 MHz grade's (flow/btx_func.sdc); the layout is closed at this period and serves both.
set sample_period 7.8125
set fabric_period 20.0
set test_value 0

source flow/btx_common.sdc
