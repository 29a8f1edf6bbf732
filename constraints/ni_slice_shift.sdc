# CLOCK
# Scan shift runs the mesh clock at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
set_case_analysis 1 [get_ports scan_en]    ;# scan enable is on in shift mode
set_case_analysis 1 [get_ports test_mode]  ;# clock gates are held open in shift mode
