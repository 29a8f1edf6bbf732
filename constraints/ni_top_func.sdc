# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
set_case_analysis 0 [get_ports scan_en]    ;# scan enable is off in functional mode
set_case_analysis 0 [get_ports test_mode]  ;# clock gates follow their enables in functional mode
