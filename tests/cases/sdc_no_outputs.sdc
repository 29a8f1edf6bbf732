# Deliberately bad: inputs are constrained and outputs are not, so every output port is unconstrained.
set_input_delay -clock clk -max 400 [get_ports {rst_n seq_clear node_id[*] core_id[*] inj_pop inj_pop_vc ej_* reg_req_*}]
set_input_delay -clock clk -max 470 [get_ports {mrd_req_ready mrd_rsp_valid mrd_rsp_data[*] mwr_ready dsc_post_valid dsc_post_data[*] dsc_cpl_ready scan_in[*]}]
