include = "signoff/ni_top.limits.toml"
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

# The block is fed at the chip's bumps over its M9 straps, on a 50 um grid for each rail (integration
# notes). The source lists below are printed by scripts/bump_sources.tcl from the top's grid.
[power]
sources.VDD = [["M9", 14.672, 25.0], ["M9", 14.672, 75.0], ["M9", 14.672, 125.0], ["M9", 14.672, 175.0], ["M9", 14.672, 225.0], ["M9", 14.672, 275.0], ["M9", 14.672, 325.0], ["M9", 14.672, 375.0], ["M9", 14.672, 425.0], ["M9", 14.672, 475.0], ["M9", 14.672, 525.0], ["M9", 14.672, 575.0], ["M9", 14.672, 625.0], ["M9", 79.472, 25.0], ["M9", 79.472, 75.0], ["M9", 79.472, 125.0], ["M9", 79.472, 175.0], ["M9", 79.472, 225.0], ["M9", 79.472, 275.0], ["M9", 79.472, 325.0], ["M9", 79.472, 375.0], ["M9", 79.472, 425.0], ["M9", 79.472, 475.0], ["M9", 79.472, 525.0], ["M9", 79.472, 575.0], ["M9", 79.472, 625.0], ["M9", 122.672, 25.0], ["M9", 122.672, 75.0], ["M9", 122.672, 125.0], ["M9", 122.672, 175.0], ["M9", 122.672, 225.0], ["M9", 122.672, 275.0], ["M9", 122.672, 325.0], ["M9", 122.672, 375.0], ["M9", 122.672, 425.0], ["M9", 122.672, 475.0], ["M9", 122.672, 525.0], ["M9", 122.672, 575.0], ["M9", 122.672, 625.0], ["M9", 165.872, 25.0], ["M9", 165.872, 75.0], ["M9", 165.872, 125.0], ["M9", 165.872, 175.0], ["M9", 165.872, 225.0], ["M9", 165.872, 275.0], ["M9", 165.872, 325.0], ["M9", 165.872, 375.0], ["M9", 165.872, 425.0], ["M9", 165.872, 475.0], ["M9", 165.872, 525.0], ["M9", 165.872, 575.0], ["M9", 165.872, 625.0], ["M9", 230.672, 25.0], ["M9", 230.672, 75.0], ["M9", 230.672, 125.0], ["M9", 230.672, 175.0], ["M9", 230.672, 225.0], ["M9", 230.672, 275.0], ["M9", 230.672, 325.0], ["M9", 230.672, 375.0], ["M9", 230.672, 425.0], ["M9", 230.672, 475.0], ["M9", 230.672, 525.0], ["M9", 230.672, 575.0], ["M9", 230.672, 625.0], ["M9", 273.872, 25.0], ["M9", 273.872, 75.0], ["M9", 273.872, 125.0], ["M9", 273.872, 175.0], ["M9", 273.872, 225.0], ["M9", 273.872, 275.0], ["M9", 273.872, 325.0], ["M9", 273.872, 375.0], ["M9", 273.872, 425.0], ["M9", 273.872, 475.0], ["M9", 273.872, 525.0], ["M9", 273.872, 575.0], ["M9", 273.872, 625.0], ["M9", 329.236, 25.0], ["M9", 329.236, 75.0], ["M9", 329.236, 125.0], ["M9", 329.236, 175.0], ["M9", 329.236, 225.0], ["M9", 329.236, 275.0], ["M9", 329.236, 325.0], ["M9", 329.236, 375.0], ["M9", 329.236, 425.0], ["M9", 329.236, 475.0], ["M9", 329.236, 525.0], ["M9", 329.236, 575.0], ["M9", 329.236, 625.0]]
sources.VSS = [["M9", 55.872, 50.0], ["M9", 55.872, 100.0], ["M9", 55.872, 150.0], ["M9", 55.872, 200.0], ["M9", 55.872, 250.0], ["M9", 55.872, 300.0], ["M9", 55.872, 350.0], ["M9", 55.872, 400.0], ["M9", 55.872, 450.0], ["M9", 55.872, 500.0], ["M9", 55.872, 550.0], ["M9", 55.872, 600.0], ["M9", 55.872, 650.0], ["M9", 99.072, 50.0], ["M9", 99.072, 100.0], ["M9", 99.072, 150.0], ["M9", 99.072, 200.0], ["M9", 99.072, 250.0], ["M9", 99.072, 300.0], ["M9", 99.072, 350.0], ["M9", 99.072, 400.0], ["M9", 99.072, 450.0], ["M9", 99.072, 500.0], ["M9", 99.072, 550.0], ["M9", 99.072, 600.0], ["M9", 99.072, 650.0], ["M9", 142.272, 50.0], ["M9", 142.272, 100.0], ["M9", 142.272, 150.0], ["M9", 142.272, 200.0], ["M9", 142.272, 250.0], ["M9", 142.272, 300.0], ["M9", 142.272, 350.0], ["M9", 142.272, 400.0], ["M9", 142.272, 450.0], ["M9", 142.272, 500.0], ["M9", 142.272, 550.0], ["M9", 142.272, 600.0], ["M9", 142.272, 650.0], ["M9", 207.072, 50.0], ["M9", 207.072, 100.0], ["M9", 207.072, 150.0], ["M9", 207.072, 200.0], ["M9", 207.072, 250.0], ["M9", 207.072, 300.0], ["M9", 207.072, 350.0], ["M9", 207.072, 400.0], ["M9", 207.072, 450.0], ["M9", 207.072, 500.0], ["M9", 207.072, 550.0], ["M9", 207.072, 600.0], ["M9", 207.072, 650.0], ["M9", 250.272, 50.0], ["M9", 250.272, 100.0], ["M9", 250.272, 150.0], ["M9", 250.272, 200.0], ["M9", 250.272, 250.0], ["M9", 250.272, 300.0], ["M9", 250.272, 350.0], ["M9", 250.272, 400.0], ["M9", 250.272, 450.0], ["M9", 250.272, 500.0], ["M9", 250.272, 550.0], ["M9", 250.272, 600.0], ["M9", 250.272, 650.0], ["M9", 293.472, 50.0], ["M9", 293.472, 100.0], ["M9", 293.472, 150.0], ["M9", 293.472, 200.0], ["M9", 293.472, 250.0], ["M9", 293.472, 300.0], ["M9", 293.472, 350.0], ["M9", 293.472, 400.0], ["M9", 293.472, 450.0], ["M9", 293.472, 500.0], ["M9", 293.472, 550.0], ["M9", 293.472, 600.0], ["M9", 293.472, 650.0]]
