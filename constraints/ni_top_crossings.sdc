# RESETS
# Both resets are asynchronous at the pins and enter two-stage synchronizers. The bound of one mesh
# period keeps the reset wire from the south band to its synchronizer short; hold has no meaning there.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# RING CROSSING
# The ring node crosses between the asynchronous clocks by a request and acknowledge handshake through
# two-stage synchronizers, with data held until the acknowledge returns. One mesh period bounds every
# crossing wire, so held data settles before its synchronized request can select it.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
