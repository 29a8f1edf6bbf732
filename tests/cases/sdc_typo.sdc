# Deliberately bad: one port name is misspelt, so the constraint matches nothing.
set_input_delay -clock clk -max 400 [get_ports ej_vallid]
