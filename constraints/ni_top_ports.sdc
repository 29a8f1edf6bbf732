# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT GROUPS
set router_inputs [get_ports {rt_inj_credit[*] rt_ej_valid rt_ej_vc rt_ej_flit[*]}]
set router_outputs [get_ports {rt_inj_valid rt_inj_vc rt_inj_flit[*] rt_ej_credit[*]}]
set core_inputs [get_ports {core*_mrd_req_ready core*_mrd_rsp_valid core*_mrd_rsp_data[*] core*_mwr_ready
                            core*_dsc_post_valid core*_dsc_post_data[*] core*_dsc_cpl_ready}]
set core_outputs [get_ports {core*_mrd_req_valid core*_mrd_req_addr[*] core*_mrd_rsp_ready core*_mwr_valid
                             core*_mwr_addr[*] core*_mwr_data[*] core*_mwr_strb[*] core*_dsc_post_ready
                             core*_dsc_cpl_valid core*_dsc_cpl_data[*] core*_irq}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set mesh_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                 scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                                 scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set mesh_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]

# DRIVERS AND LOADS
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $router_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n scan_in[*]}]
}
set_load 4 $router_outputs
set_load 10 $core_outputs
set_load 5 $ring_outputs
set_load 4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set mesh [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ROUTER INTERFACE
set_input_delay {*}$mesh -max 360 $router_inputs
set_input_delay {*}$mesh -min 0 $router_inputs
set_output_delay {*}$mesh -max 360 $router_outputs
set_output_delay {*}$mesh -min 0 $router_outputs

# CORE INTERFACE
set_input_delay {*}$mesh -max 440 $core_inputs
set_input_delay {*}$mesh -min 0 $core_inputs
set_output_delay {*}$mesh -max 440 $core_outputs
set_output_delay {*}$mesh -min 0 $core_outputs

# RING INTERFACE
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN
# Each chain is timed on its own clock, the ring chain on ring_clk. A mesh chain's scan pins get 100 ps
# outside, because the wire between the south edge and the north slices takes most of the cycle.
set_input_delay {*}$mesh -max 100 $mesh_scan_inputs
set_input_delay {*}$mesh -min 0 $mesh_scan_inputs
set_output_delay {*}$mesh -max 100 $mesh_scan_outputs
set_output_delay {*}$mesh -min 0 $mesh_scan_outputs
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[18]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[18]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[18]}]
