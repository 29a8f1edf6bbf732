# CLOCKS
# Scan shift runs both clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
set_case_analysis 1 [get_ports scan_en]    ;# scan enable is on in shift mode
set_case_analysis 1 [get_ports test_mode]  ;# clock gates are held open in shift mode
