include = ["signoff/ni_top.limits.toml", "signoff/ni_top.power.toml"]
design = "designs/ni_top.json"
patience = 3

# The routed slice's views; CI checks the top's netlist against the placed slice's (-D slice_views=placed).
[vars]
slice_views = "final"

[files]
synth = "build/flow/ni_top/synth.v"
odb = "build/flow/ni_top/final.odb"
gds = "build/flow/ni_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ni_top_func.sdc", "constraints/ni_top_ports.sdc", "constraints/ni_top_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ni_top_shift.sdc", "constraints/ni_top_ports.sdc", "constraints/ni_top_crossings.sdc"]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.100]
load_ff = 4

# CLOCK AND RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_mesh_sync.stage1"]
reason = "asynchronous mesh reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.stage1"]
reason = "asynchronous ring reset into its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst", "u_reset.rst_south"]
reason = "each domain's reset state seen in the other domain through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.acknowledge"]
reason = "request and acknowledge toggles of the ring node's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_target", "u_ring_node.held_reg", "u_ring_node.held_data"]
to = ["bus_req_write", "bus_req_target", "bus_req_addr", "bus_req_wdata"]
reason = "request held in the ring domain, captured by a clock gate enabled from the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_word", "u_ring_node.result_rdata"]
to = ["ring_out_data"]
reason = "response held in the mesh domain, sent once the synchronized acknowledge toggle is seen"

[[macro]]
name = "ni_slice"
lef = "build/flow/ni_slice/views_$slice_views/ni_slice.lef"
gds = "build/flow/ni_slice/final.gds"
lib = { slow = "build/flow/ni_slice/views_$slice_views/ni_slice_ss.lib", typical = "build/flow/ni_slice/views_$slice_views/ni_slice_tt.lib", fast = "build/flow/ni_slice/views_$slice_views/ni_slice_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]


[[allow]]
what = "constant_output"
names = ["core0_mrd_req_addr[0]", "core0_mrd_req_addr[1]", "core0_mrd_req_addr[2]",
         "core0_mrd_req_addr[3]", "core0_mwr_addr[0]", "core0_mwr_addr[1]", "core0_mwr_addr[2]",
         "core0_mwr_addr[3]", "core1_mrd_req_addr[0]", "core1_mrd_req_addr[1]",
         "core1_mrd_req_addr[2]", "core1_mrd_req_addr[3]", "core1_mwr_addr[0]",
         "core1_mwr_addr[1]", "core1_mwr_addr[2]", "core1_mwr_addr[3]", "core2_mrd_req_addr[0]",
         "core2_mrd_req_addr[1]", "core2_mrd_req_addr[2]", "core2_mrd_req_addr[3]",
         "core2_mwr_addr[0]", "core2_mwr_addr[1]", "core2_mwr_addr[2]", "core2_mwr_addr[3]",
         "core3_mrd_req_addr[0]", "core3_mrd_req_addr[1]", "core3_mrd_req_addr[2]",
         "core3_mrd_req_addr[3]", "core3_mwr_addr[0]", "core3_mwr_addr[1]", "core3_mwr_addr[2]",
         "core3_mwr_addr[3]", "core4_mrd_req_addr[0]", "core4_mrd_req_addr[1]",
         "core4_mrd_req_addr[2]", "core4_mrd_req_addr[3]", "core4_mwr_addr[0]",
         "core4_mwr_addr[1]", "core4_mwr_addr[2]", "core4_mwr_addr[3]", "core5_mrd_req_addr[0]",
         "core5_mrd_req_addr[1]", "core5_mrd_req_addr[2]", "core5_mrd_req_addr[3]",
         "core5_mwr_addr[0]", "core5_mwr_addr[1]", "core5_mwr_addr[2]", "core5_mwr_addr[3]",
         "core6_mrd_req_addr[0]", "core6_mrd_req_addr[1]", "core6_mrd_req_addr[2]",
         "core6_mrd_req_addr[3]", "core6_mwr_addr[0]", "core6_mwr_addr[1]", "core6_mwr_addr[2]",
         "core6_mwr_addr[3]", "core7_mrd_req_addr[0]", "core7_mrd_req_addr[1]",
         "core7_mrd_req_addr[2]", "core7_mrd_req_addr[3]", "core7_mwr_addr[0]",
         "core7_mwr_addr[1]", "core7_mwr_addr[2]", "core7_mwr_addr[3]"]
reason = "core memory addresses are 16-byte aligned: bits 3:0 of the read and write addresses are tied low by the top's own tie cells (the slice has no ports for them)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

