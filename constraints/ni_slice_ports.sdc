# DERATES
# The kit's RAM and register file macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]

# PORT GROUPS
set spine_inputs [get_ports {rst_n seq_clear node_id[*] core_id[*] ej_valid ej_vc ej_flit[*] reg_req_*}]
set pop_inputs [get_ports {inj_pop inj_pop_vc}]
set spine_outputs [get_ports {inj_push[*] inj_push_tail[*] inj_flit[*] ej_credit[*] reg_rsp_*}]
set core_inputs [get_ports {mrd_req_ready mrd_rsp_valid mrd_rsp_data[*] mwr_ready dsc_post_valid dsc_post_data[*] dsc_cpl_ready}]
set core_outputs [get_ports {mrd_req_valid mrd_req_addr[*] mrd_rsp_ready mwr_valid mwr_addr[*] mwr_data[*] mwr_strb[*] dsc_post_ready dsc_cpl_valid dsc_cpl_data[*] irq}]

# DRIVERS AND LOADS
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $spine_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $pop_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in[*]}]
}
set_load 4 $spine_outputs
set_load 10 $core_outputs
set_load 4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SPINE INTERFACE
# The top's register and up to 430 um of buffered spine wire take 600 ps of the cycle before a spine
# input arrives, and the top's merge and register need 389 ps after a spine output leaves. The static
# node_id and core_id inputs get the same budget, which needs no exception.
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# The pop comes from the arbiter's grant register at the centre cross, at most two slice heights
# away, and selects the flit that the inj_flit register loads in the same cycle, so it gets 400 ps.
set_input_delay {*}$outside -max 400 $pop_inputs
set_input_delay {*}$outside -min 0 $pop_inputs
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# CORE INTERFACE
# The block's 440 ps core budget plus 30 ps for the top's port buffer. Core inputs get 10 ps more: the
# top's registers, from whose mean the block's budget counts, are clocked about 50 ps after the slices'
# registers (at SS: 651.5 ps in run top-r12, against 313.1 ps at the slice's pin there and about 287 ps
# from the pin to the slice's registers in run slice-r9), and dsc_cpl_ready into five slices missed
# setup at the top by up to 9.3 ps with 470 here. At 490 the eco stage's swaps left dsc_cpl_ready to
# dsc_cpl_data[26] at -6.0 ps, every cell on it already SLVT (run slice-r13's first eco stage).
set_input_delay {*}$outside -max 480 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 470 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# SCAN
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
