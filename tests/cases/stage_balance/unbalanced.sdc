create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay 0.0 -clock clk [get_ports {a[*] b[*]}]
set_output_delay 0.0 -clock clk [get_ports {product[*] mixed[*]}]
set_false_path -from [get_ports rst_n]
