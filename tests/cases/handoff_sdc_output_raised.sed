# Bad input for the hand-off SDC check: cfg_ready's setup output delay
# raised by 50 ps (1,293 to 1,343 ps), so its clk_div2_out groups must move.
s/^set_output_delay 1293\.000000 \(.*-max .*\[get_ports {cfg_ready}\]\)$/set_output_delay 1343.000000 \1/
