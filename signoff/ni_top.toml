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

# The block is fed through the chip's bump pads, 16 um across on a 50 um grid for each rail, at a
# point every 4 um on each M9 strap of the pad's rail under it (integration notes). Generated: the
# lists below are printed by scripts/bump_sources.tcl from the top's grid (run top-r10's pdn stage).
[power]
# VDD: 91 pads, 936 source points
sources.VDD = [
  ["M9", 32.672, 19.0], ["M9", 32.672, 23.0], ["M9", 32.672, 27.0], ["M9", 32.672, 31.0], ["M9", 25.472, 19.0], ["M9", 25.472, 23.0],
  ["M9", 25.472, 27.0], ["M9", 25.472, 31.0], ["M9", 18.272, 19.0], ["M9", 18.272, 23.0], ["M9", 18.272, 27.0], ["M9", 18.272, 31.0],
  ["M9", 32.672, 69.0], ["M9", 32.672, 73.0], ["M9", 32.672, 77.0], ["M9", 32.672, 81.0], ["M9", 25.472, 69.0], ["M9", 25.472, 73.0],
  ["M9", 25.472, 77.0], ["M9", 25.472, 81.0], ["M9", 18.272, 69.0], ["M9", 18.272, 73.0], ["M9", 18.272, 77.0], ["M9", 18.272, 81.0],
  ["M9", 32.672, 119.0], ["M9", 32.672, 123.0], ["M9", 32.672, 127.0], ["M9", 32.672, 131.0], ["M9", 25.472, 119.0], ["M9", 25.472, 123.0],
  ["M9", 25.472, 127.0], ["M9", 25.472, 131.0], ["M9", 18.272, 119.0], ["M9", 18.272, 123.0], ["M9", 18.272, 127.0], ["M9", 18.272, 131.0],
  ["M9", 32.672, 169.0], ["M9", 32.672, 173.0], ["M9", 32.672, 177.0], ["M9", 32.672, 181.0], ["M9", 25.472, 169.0], ["M9", 25.472, 173.0],
  ["M9", 25.472, 177.0], ["M9", 25.472, 181.0], ["M9", 18.272, 169.0], ["M9", 18.272, 173.0], ["M9", 18.272, 177.0], ["M9", 18.272, 181.0],
  ["M9", 32.672, 219.0], ["M9", 32.672, 223.0], ["M9", 32.672, 227.0], ["M9", 32.672, 231.0], ["M9", 25.472, 219.0], ["M9", 25.472, 223.0],
  ["M9", 25.472, 227.0], ["M9", 25.472, 231.0], ["M9", 18.272, 219.0], ["M9", 18.272, 223.0], ["M9", 18.272, 227.0], ["M9", 18.272, 231.0],
  ["M9", 32.672, 269.0], ["M9", 32.672, 273.0], ["M9", 32.672, 277.0], ["M9", 32.672, 281.0], ["M9", 25.472, 269.0], ["M9", 25.472, 273.0],
  ["M9", 25.472, 277.0], ["M9", 25.472, 281.0], ["M9", 18.272, 269.0], ["M9", 18.272, 273.0], ["M9", 18.272, 277.0], ["M9", 18.272, 281.0],
  ["M9", 32.672, 319.0], ["M9", 32.672, 323.0], ["M9", 32.672, 327.0], ["M9", 32.672, 331.0], ["M9", 25.472, 319.0], ["M9", 25.472, 323.0],
  ["M9", 25.472, 327.0], ["M9", 25.472, 331.0], ["M9", 18.272, 319.0], ["M9", 18.272, 323.0], ["M9", 18.272, 327.0], ["M9", 18.272, 331.0],
  ["M9", 32.672, 369.0], ["M9", 32.672, 373.0], ["M9", 32.672, 377.0], ["M9", 32.672, 381.0], ["M9", 25.472, 369.0], ["M9", 25.472, 373.0],
  ["M9", 25.472, 377.0], ["M9", 25.472, 381.0], ["M9", 18.272, 369.0], ["M9", 18.272, 373.0], ["M9", 18.272, 377.0], ["M9", 18.272, 381.0],
  ["M9", 32.672, 419.0], ["M9", 32.672, 423.0], ["M9", 32.672, 427.0], ["M9", 32.672, 431.0], ["M9", 25.472, 419.0], ["M9", 25.472, 423.0],
  ["M9", 25.472, 427.0], ["M9", 25.472, 431.0], ["M9", 18.272, 419.0], ["M9", 18.272, 423.0], ["M9", 18.272, 427.0], ["M9", 18.272, 431.0],
  ["M9", 32.672, 469.0], ["M9", 32.672, 473.0], ["M9", 32.672, 477.0], ["M9", 32.672, 481.0], ["M9", 25.472, 469.0], ["M9", 25.472, 473.0],
  ["M9", 25.472, 477.0], ["M9", 25.472, 481.0], ["M9", 18.272, 469.0], ["M9", 18.272, 473.0], ["M9", 18.272, 477.0], ["M9", 18.272, 481.0],
  ["M9", 32.672, 519.0], ["M9", 32.672, 523.0], ["M9", 32.672, 527.0], ["M9", 32.672, 531.0], ["M9", 25.472, 519.0], ["M9", 25.472, 523.0],
  ["M9", 25.472, 527.0], ["M9", 25.472, 531.0], ["M9", 18.272, 519.0], ["M9", 18.272, 523.0], ["M9", 18.272, 527.0], ["M9", 18.272, 531.0],
  ["M9", 32.672, 569.0], ["M9", 32.672, 573.0], ["M9", 32.672, 577.0], ["M9", 32.672, 581.0], ["M9", 25.472, 569.0], ["M9", 25.472, 573.0],
  ["M9", 25.472, 577.0], ["M9", 25.472, 581.0], ["M9", 18.272, 569.0], ["M9", 18.272, 573.0], ["M9", 18.272, 577.0], ["M9", 18.272, 581.0],
  ["M9", 32.672, 619.0], ["M9", 32.672, 623.0], ["M9", 32.672, 627.0], ["M9", 32.672, 631.0], ["M9", 25.472, 619.0], ["M9", 25.472, 623.0],
  ["M9", 25.472, 627.0], ["M9", 25.472, 631.0], ["M9", 18.272, 619.0], ["M9", 18.272, 623.0], ["M9", 18.272, 627.0], ["M9", 18.272, 631.0],
  ["M9", 83.072, 19.0], ["M9", 83.072, 23.0], ["M9", 83.072, 27.0], ["M9", 83.072, 31.0], ["M9", 75.872, 19.0], ["M9", 75.872, 23.0],
  ["M9", 75.872, 27.0], ["M9", 75.872, 31.0], ["M9", 68.672, 19.0], ["M9", 68.672, 23.0], ["M9", 68.672, 27.0], ["M9", 68.672, 31.0],
  ["M9", 83.072, 69.0], ["M9", 83.072, 73.0], ["M9", 83.072, 77.0], ["M9", 83.072, 81.0], ["M9", 75.872, 69.0], ["M9", 75.872, 73.0],
  ["M9", 75.872, 77.0], ["M9", 75.872, 81.0], ["M9", 68.672, 69.0], ["M9", 68.672, 73.0], ["M9", 68.672, 77.0], ["M9", 68.672, 81.0],
  ["M9", 83.072, 119.0], ["M9", 83.072, 123.0], ["M9", 83.072, 127.0], ["M9", 83.072, 131.0], ["M9", 75.872, 119.0], ["M9", 75.872, 123.0],
  ["M9", 75.872, 127.0], ["M9", 75.872, 131.0], ["M9", 68.672, 119.0], ["M9", 68.672, 123.0], ["M9", 68.672, 127.0], ["M9", 68.672, 131.0],
  ["M9", 83.072, 169.0], ["M9", 83.072, 173.0], ["M9", 83.072, 177.0], ["M9", 83.072, 181.0], ["M9", 75.872, 169.0], ["M9", 75.872, 173.0],
  ["M9", 75.872, 177.0], ["M9", 75.872, 181.0], ["M9", 68.672, 169.0], ["M9", 68.672, 173.0], ["M9", 68.672, 177.0], ["M9", 68.672, 181.0],
  ["M9", 83.072, 219.0], ["M9", 83.072, 223.0], ["M9", 83.072, 227.0], ["M9", 83.072, 231.0], ["M9", 75.872, 219.0], ["M9", 75.872, 223.0],
  ["M9", 75.872, 227.0], ["M9", 75.872, 231.0], ["M9", 68.672, 219.0], ["M9", 68.672, 223.0], ["M9", 68.672, 227.0], ["M9", 68.672, 231.0],
  ["M9", 83.072, 269.0], ["M9", 83.072, 273.0], ["M9", 83.072, 277.0], ["M9", 83.072, 281.0], ["M9", 75.872, 269.0], ["M9", 75.872, 273.0],
  ["M9", 75.872, 277.0], ["M9", 75.872, 281.0], ["M9", 68.672, 269.0], ["M9", 68.672, 273.0], ["M9", 68.672, 277.0], ["M9", 68.672, 281.0],
  ["M9", 83.072, 319.0], ["M9", 83.072, 323.0], ["M9", 83.072, 327.0], ["M9", 83.072, 331.0], ["M9", 75.872, 319.0], ["M9", 75.872, 323.0],
  ["M9", 75.872, 327.0], ["M9", 75.872, 331.0], ["M9", 68.672, 319.0], ["M9", 68.672, 323.0], ["M9", 68.672, 327.0], ["M9", 68.672, 331.0],
  ["M9", 83.072, 369.0], ["M9", 83.072, 373.0], ["M9", 83.072, 377.0], ["M9", 83.072, 381.0], ["M9", 75.872, 369.0], ["M9", 75.872, 373.0],
  ["M9", 75.872, 377.0], ["M9", 75.872, 381.0], ["M9", 68.672, 369.0], ["M9", 68.672, 373.0], ["M9", 68.672, 377.0], ["M9", 68.672, 381.0],
  ["M9", 83.072, 419.0], ["M9", 83.072, 423.0], ["M9", 83.072, 427.0], ["M9", 83.072, 431.0], ["M9", 75.872, 419.0], ["M9", 75.872, 423.0],
  ["M9", 75.872, 427.0], ["M9", 75.872, 431.0], ["M9", 68.672, 419.0], ["M9", 68.672, 423.0], ["M9", 68.672, 427.0], ["M9", 68.672, 431.0],
  ["M9", 83.072, 469.0], ["M9", 83.072, 473.0], ["M9", 83.072, 477.0], ["M9", 83.072, 481.0], ["M9", 75.872, 469.0], ["M9", 75.872, 473.0],
  ["M9", 75.872, 477.0], ["M9", 75.872, 481.0], ["M9", 68.672, 469.0], ["M9", 68.672, 473.0], ["M9", 68.672, 477.0], ["M9", 68.672, 481.0],
  ["M9", 83.072, 519.0], ["M9", 83.072, 523.0], ["M9", 83.072, 527.0], ["M9", 83.072, 531.0], ["M9", 75.872, 519.0], ["M9", 75.872, 523.0],
  ["M9", 75.872, 527.0], ["M9", 75.872, 531.0], ["M9", 68.672, 519.0], ["M9", 68.672, 523.0], ["M9", 68.672, 527.0], ["M9", 68.672, 531.0],
  ["M9", 83.072, 569.0], ["M9", 83.072, 573.0], ["M9", 83.072, 577.0], ["M9", 83.072, 581.0], ["M9", 75.872, 569.0], ["M9", 75.872, 573.0],
  ["M9", 75.872, 577.0], ["M9", 75.872, 581.0], ["M9", 68.672, 569.0], ["M9", 68.672, 573.0], ["M9", 68.672, 577.0], ["M9", 68.672, 581.0],
  ["M9", 83.072, 619.0], ["M9", 83.072, 623.0], ["M9", 83.072, 627.0], ["M9", 83.072, 631.0], ["M9", 75.872, 619.0], ["M9", 75.872, 623.0],
  ["M9", 75.872, 627.0], ["M9", 75.872, 631.0], ["M9", 68.672, 619.0], ["M9", 68.672, 623.0], ["M9", 68.672, 627.0], ["M9", 68.672, 631.0],
  ["M9", 133.472, 19.0], ["M9", 133.472, 23.0], ["M9", 133.472, 27.0], ["M9", 133.472, 31.0], ["M9", 126.272, 19.0], ["M9", 126.272, 23.0],
  ["M9", 126.272, 27.0], ["M9", 126.272, 31.0], ["M9", 119.072, 19.0], ["M9", 119.072, 23.0], ["M9", 119.072, 27.0], ["M9", 119.072, 31.0],
  ["M9", 133.472, 69.0], ["M9", 133.472, 73.0], ["M9", 133.472, 77.0], ["M9", 133.472, 81.0], ["M9", 126.272, 69.0], ["M9", 126.272, 73.0],
  ["M9", 126.272, 77.0], ["M9", 126.272, 81.0], ["M9", 119.072, 69.0], ["M9", 119.072, 73.0], ["M9", 119.072, 77.0], ["M9", 119.072, 81.0],
  ["M9", 133.472, 119.0], ["M9", 133.472, 123.0], ["M9", 133.472, 127.0], ["M9", 133.472, 131.0], ["M9", 126.272, 119.0], ["M9", 126.272, 123.0],
  ["M9", 126.272, 127.0], ["M9", 126.272, 131.0], ["M9", 119.072, 119.0], ["M9", 119.072, 123.0], ["M9", 119.072, 127.0], ["M9", 119.072, 131.0],
  ["M9", 133.472, 169.0], ["M9", 133.472, 173.0], ["M9", 133.472, 177.0], ["M9", 133.472, 181.0], ["M9", 126.272, 169.0], ["M9", 126.272, 173.0],
  ["M9", 126.272, 177.0], ["M9", 126.272, 181.0], ["M9", 119.072, 169.0], ["M9", 119.072, 173.0], ["M9", 119.072, 177.0], ["M9", 119.072, 181.0],
  ["M9", 133.472, 219.0], ["M9", 133.472, 223.0], ["M9", 133.472, 227.0], ["M9", 133.472, 231.0], ["M9", 126.272, 219.0], ["M9", 126.272, 223.0],
  ["M9", 126.272, 227.0], ["M9", 126.272, 231.0], ["M9", 119.072, 219.0], ["M9", 119.072, 223.0], ["M9", 119.072, 227.0], ["M9", 119.072, 231.0],
  ["M9", 133.472, 269.0], ["M9", 133.472, 273.0], ["M9", 133.472, 277.0], ["M9", 133.472, 281.0], ["M9", 126.272, 269.0], ["M9", 126.272, 273.0],
  ["M9", 126.272, 277.0], ["M9", 126.272, 281.0], ["M9", 119.072, 269.0], ["M9", 119.072, 273.0], ["M9", 119.072, 277.0], ["M9", 119.072, 281.0],
  ["M9", 133.472, 319.0], ["M9", 133.472, 323.0], ["M9", 133.472, 327.0], ["M9", 133.472, 331.0], ["M9", 126.272, 319.0], ["M9", 126.272, 323.0],
  ["M9", 126.272, 327.0], ["M9", 126.272, 331.0], ["M9", 119.072, 319.0], ["M9", 119.072, 323.0], ["M9", 119.072, 327.0], ["M9", 119.072, 331.0],
  ["M9", 133.472, 369.0], ["M9", 133.472, 373.0], ["M9", 133.472, 377.0], ["M9", 133.472, 381.0], ["M9", 126.272, 369.0], ["M9", 126.272, 373.0],
  ["M9", 126.272, 377.0], ["M9", 126.272, 381.0], ["M9", 119.072, 369.0], ["M9", 119.072, 373.0], ["M9", 119.072, 377.0], ["M9", 119.072, 381.0],
  ["M9", 133.472, 419.0], ["M9", 133.472, 423.0], ["M9", 133.472, 427.0], ["M9", 133.472, 431.0], ["M9", 126.272, 419.0], ["M9", 126.272, 423.0],
  ["M9", 126.272, 427.0], ["M9", 126.272, 431.0], ["M9", 119.072, 419.0], ["M9", 119.072, 423.0], ["M9", 119.072, 427.0], ["M9", 119.072, 431.0],
  ["M9", 133.472, 469.0], ["M9", 133.472, 473.0], ["M9", 133.472, 477.0], ["M9", 133.472, 481.0], ["M9", 126.272, 469.0], ["M9", 126.272, 473.0],
  ["M9", 126.272, 477.0], ["M9", 126.272, 481.0], ["M9", 119.072, 469.0], ["M9", 119.072, 473.0], ["M9", 119.072, 477.0], ["M9", 119.072, 481.0],
  ["M9", 133.472, 519.0], ["M9", 133.472, 523.0], ["M9", 133.472, 527.0], ["M9", 133.472, 531.0], ["M9", 126.272, 519.0], ["M9", 126.272, 523.0],
  ["M9", 126.272, 527.0], ["M9", 126.272, 531.0], ["M9", 119.072, 519.0], ["M9", 119.072, 523.0], ["M9", 119.072, 527.0], ["M9", 119.072, 531.0],
  ["M9", 133.472, 569.0], ["M9", 133.472, 573.0], ["M9", 133.472, 577.0], ["M9", 133.472, 581.0], ["M9", 126.272, 569.0], ["M9", 126.272, 573.0],
  ["M9", 126.272, 577.0], ["M9", 126.272, 581.0], ["M9", 119.072, 569.0], ["M9", 119.072, 573.0], ["M9", 119.072, 577.0], ["M9", 119.072, 581.0],
  ["M9", 133.472, 619.0], ["M9", 133.472, 623.0], ["M9", 133.472, 627.0], ["M9", 133.472, 631.0], ["M9", 126.272, 619.0], ["M9", 126.272, 623.0],
  ["M9", 126.272, 627.0], ["M9", 126.272, 631.0], ["M9", 119.072, 619.0], ["M9", 119.072, 623.0], ["M9", 119.072, 627.0], ["M9", 119.072, 631.0],
  ["M9", 183.872, 19.0], ["M9", 183.872, 23.0], ["M9", 183.872, 27.0], ["M9", 183.872, 31.0], ["M9", 176.672, 19.0], ["M9", 176.672, 23.0],
  ["M9", 176.672, 27.0], ["M9", 176.672, 31.0], ["M9", 169.472, 19.0], ["M9", 169.472, 23.0], ["M9", 169.472, 27.0], ["M9", 169.472, 31.0],
  ["M9", 183.872, 69.0], ["M9", 183.872, 73.0], ["M9", 183.872, 77.0], ["M9", 183.872, 81.0], ["M9", 176.672, 69.0], ["M9", 176.672, 73.0],
  ["M9", 176.672, 77.0], ["M9", 176.672, 81.0], ["M9", 169.472, 69.0], ["M9", 169.472, 73.0], ["M9", 169.472, 77.0], ["M9", 169.472, 81.0],
  ["M9", 183.872, 119.0], ["M9", 183.872, 123.0], ["M9", 183.872, 127.0], ["M9", 183.872, 131.0], ["M9", 176.672, 119.0], ["M9", 176.672, 123.0],
  ["M9", 176.672, 127.0], ["M9", 176.672, 131.0], ["M9", 169.472, 119.0], ["M9", 169.472, 123.0], ["M9", 169.472, 127.0], ["M9", 169.472, 131.0],
  ["M9", 183.872, 169.0], ["M9", 183.872, 173.0], ["M9", 183.872, 177.0], ["M9", 183.872, 181.0], ["M9", 176.672, 169.0], ["M9", 176.672, 173.0],
  ["M9", 176.672, 177.0], ["M9", 176.672, 181.0], ["M9", 169.472, 169.0], ["M9", 169.472, 173.0], ["M9", 169.472, 177.0], ["M9", 169.472, 181.0],
  ["M9", 183.872, 219.0], ["M9", 183.872, 223.0], ["M9", 183.872, 227.0], ["M9", 183.872, 231.0], ["M9", 176.672, 219.0], ["M9", 176.672, 223.0],
  ["M9", 176.672, 227.0], ["M9", 176.672, 231.0], ["M9", 169.472, 219.0], ["M9", 169.472, 223.0], ["M9", 169.472, 227.0], ["M9", 169.472, 231.0],
  ["M9", 183.872, 269.0], ["M9", 183.872, 273.0], ["M9", 183.872, 277.0], ["M9", 183.872, 281.0], ["M9", 176.672, 269.0], ["M9", 176.672, 273.0],
  ["M9", 176.672, 277.0], ["M9", 176.672, 281.0], ["M9", 169.472, 269.0], ["M9", 169.472, 273.0], ["M9", 169.472, 277.0], ["M9", 169.472, 281.0],
  ["M9", 183.872, 319.0], ["M9", 183.872, 323.0], ["M9", 183.872, 327.0], ["M9", 183.872, 331.0], ["M9", 176.672, 319.0], ["M9", 176.672, 323.0],
  ["M9", 176.672, 327.0], ["M9", 176.672, 331.0], ["M9", 169.472, 319.0], ["M9", 169.472, 323.0], ["M9", 169.472, 327.0], ["M9", 169.472, 331.0],
  ["M9", 183.872, 369.0], ["M9", 183.872, 373.0], ["M9", 183.872, 377.0], ["M9", 183.872, 381.0], ["M9", 176.672, 369.0], ["M9", 176.672, 373.0],
  ["M9", 176.672, 377.0], ["M9", 176.672, 381.0], ["M9", 169.472, 369.0], ["M9", 169.472, 373.0], ["M9", 169.472, 377.0], ["M9", 169.472, 381.0],
  ["M9", 183.872, 419.0], ["M9", 183.872, 423.0], ["M9", 183.872, 427.0], ["M9", 183.872, 431.0], ["M9", 176.672, 419.0], ["M9", 176.672, 423.0],
  ["M9", 176.672, 427.0], ["M9", 176.672, 431.0], ["M9", 169.472, 419.0], ["M9", 169.472, 423.0], ["M9", 169.472, 427.0], ["M9", 169.472, 431.0],
  ["M9", 183.872, 469.0], ["M9", 183.872, 473.0], ["M9", 183.872, 477.0], ["M9", 183.872, 481.0], ["M9", 176.672, 469.0], ["M9", 176.672, 473.0],
  ["M9", 176.672, 477.0], ["M9", 176.672, 481.0], ["M9", 169.472, 469.0], ["M9", 169.472, 473.0], ["M9", 169.472, 477.0], ["M9", 169.472, 481.0],
  ["M9", 183.872, 519.0], ["M9", 183.872, 523.0], ["M9", 183.872, 527.0], ["M9", 183.872, 531.0], ["M9", 176.672, 519.0], ["M9", 176.672, 523.0],
  ["M9", 176.672, 527.0], ["M9", 176.672, 531.0], ["M9", 169.472, 519.0], ["M9", 169.472, 523.0], ["M9", 169.472, 527.0], ["M9", 169.472, 531.0],
  ["M9", 183.872, 569.0], ["M9", 183.872, 573.0], ["M9", 183.872, 577.0], ["M9", 183.872, 581.0], ["M9", 176.672, 569.0], ["M9", 176.672, 573.0],
  ["M9", 176.672, 577.0], ["M9", 176.672, 581.0], ["M9", 169.472, 569.0], ["M9", 169.472, 573.0], ["M9", 169.472, 577.0], ["M9", 169.472, 581.0],
  ["M9", 183.872, 619.0], ["M9", 183.872, 623.0], ["M9", 183.872, 627.0], ["M9", 183.872, 631.0], ["M9", 176.672, 619.0], ["M9", 176.672, 623.0],
  ["M9", 176.672, 627.0], ["M9", 176.672, 631.0], ["M9", 169.472, 619.0], ["M9", 169.472, 623.0], ["M9", 169.472, 627.0], ["M9", 169.472, 631.0],
  ["M9", 227.072, 19.0], ["M9", 227.072, 23.0], ["M9", 227.072, 27.0], ["M9", 227.072, 31.0], ["M9", 219.872, 19.0], ["M9", 219.872, 23.0],
  ["M9", 219.872, 27.0], ["M9", 219.872, 31.0], ["M9", 227.072, 69.0], ["M9", 227.072, 73.0], ["M9", 227.072, 77.0], ["M9", 227.072, 81.0],
  ["M9", 219.872, 69.0], ["M9", 219.872, 73.0], ["M9", 219.872, 77.0], ["M9", 219.872, 81.0], ["M9", 227.072, 119.0], ["M9", 227.072, 123.0],
  ["M9", 227.072, 127.0], ["M9", 227.072, 131.0], ["M9", 219.872, 119.0], ["M9", 219.872, 123.0], ["M9", 219.872, 127.0], ["M9", 219.872, 131.0],
  ["M9", 227.072, 169.0], ["M9", 227.072, 173.0], ["M9", 227.072, 177.0], ["M9", 227.072, 181.0], ["M9", 219.872, 169.0], ["M9", 219.872, 173.0],
  ["M9", 219.872, 177.0], ["M9", 219.872, 181.0], ["M9", 227.072, 219.0], ["M9", 227.072, 223.0], ["M9", 227.072, 227.0], ["M9", 227.072, 231.0],
  ["M9", 219.872, 219.0], ["M9", 219.872, 223.0], ["M9", 219.872, 227.0], ["M9", 219.872, 231.0], ["M9", 227.072, 269.0], ["M9", 227.072, 273.0],
  ["M9", 227.072, 277.0], ["M9", 227.072, 281.0], ["M9", 219.872, 269.0], ["M9", 219.872, 273.0], ["M9", 219.872, 277.0], ["M9", 219.872, 281.0],
  ["M9", 227.072, 319.0], ["M9", 227.072, 323.0], ["M9", 227.072, 327.0], ["M9", 227.072, 331.0], ["M9", 219.872, 319.0], ["M9", 219.872, 323.0],
  ["M9", 219.872, 327.0], ["M9", 219.872, 331.0], ["M9", 227.072, 369.0], ["M9", 227.072, 373.0], ["M9", 227.072, 377.0], ["M9", 227.072, 381.0],
  ["M9", 219.872, 369.0], ["M9", 219.872, 373.0], ["M9", 219.872, 377.0], ["M9", 219.872, 381.0], ["M9", 227.072, 419.0], ["M9", 227.072, 423.0],
  ["M9", 227.072, 427.0], ["M9", 227.072, 431.0], ["M9", 219.872, 419.0], ["M9", 219.872, 423.0], ["M9", 219.872, 427.0], ["M9", 219.872, 431.0],
  ["M9", 227.072, 469.0], ["M9", 227.072, 473.0], ["M9", 227.072, 477.0], ["M9", 227.072, 481.0], ["M9", 219.872, 469.0], ["M9", 219.872, 473.0],
  ["M9", 219.872, 477.0], ["M9", 219.872, 481.0], ["M9", 227.072, 519.0], ["M9", 227.072, 523.0], ["M9", 227.072, 527.0], ["M9", 227.072, 531.0],
  ["M9", 219.872, 519.0], ["M9", 219.872, 523.0], ["M9", 219.872, 527.0], ["M9", 219.872, 531.0], ["M9", 227.072, 569.0], ["M9", 227.072, 573.0],
  ["M9", 227.072, 577.0], ["M9", 227.072, 581.0], ["M9", 219.872, 569.0], ["M9", 219.872, 573.0], ["M9", 219.872, 577.0], ["M9", 219.872, 581.0],
  ["M9", 227.072, 619.0], ["M9", 227.072, 623.0], ["M9", 227.072, 627.0], ["M9", 227.072, 631.0], ["M9", 219.872, 619.0], ["M9", 219.872, 623.0],
  ["M9", 219.872, 627.0], ["M9", 219.872, 631.0], ["M9", 277.472, 19.0], ["M9", 277.472, 23.0], ["M9", 277.472, 27.0], ["M9", 277.472, 31.0],
  ["M9", 270.272, 19.0], ["M9", 270.272, 23.0], ["M9", 270.272, 27.0], ["M9", 270.272, 31.0], ["M9", 277.472, 69.0], ["M9", 277.472, 73.0],
  ["M9", 277.472, 77.0], ["M9", 277.472, 81.0], ["M9", 270.272, 69.0], ["M9", 270.272, 73.0], ["M9", 270.272, 77.0], ["M9", 270.272, 81.0],
  ["M9", 277.472, 119.0], ["M9", 277.472, 123.0], ["M9", 277.472, 127.0], ["M9", 277.472, 131.0], ["M9", 270.272, 119.0], ["M9", 270.272, 123.0],
  ["M9", 270.272, 127.0], ["M9", 270.272, 131.0], ["M9", 277.472, 169.0], ["M9", 277.472, 173.0], ["M9", 277.472, 177.0], ["M9", 277.472, 181.0],
  ["M9", 270.272, 169.0], ["M9", 270.272, 173.0], ["M9", 270.272, 177.0], ["M9", 270.272, 181.0], ["M9", 277.472, 219.0], ["M9", 277.472, 223.0],
  ["M9", 277.472, 227.0], ["M9", 277.472, 231.0], ["M9", 270.272, 219.0], ["M9", 270.272, 223.0], ["M9", 270.272, 227.0], ["M9", 270.272, 231.0],
  ["M9", 277.472, 269.0], ["M9", 277.472, 273.0], ["M9", 277.472, 277.0], ["M9", 277.472, 281.0], ["M9", 270.272, 269.0], ["M9", 270.272, 273.0],
  ["M9", 270.272, 277.0], ["M9", 270.272, 281.0], ["M9", 277.472, 319.0], ["M9", 277.472, 323.0], ["M9", 277.472, 327.0], ["M9", 277.472, 331.0],
  ["M9", 270.272, 319.0], ["M9", 270.272, 323.0], ["M9", 270.272, 327.0], ["M9", 270.272, 331.0], ["M9", 277.472, 369.0], ["M9", 277.472, 373.0],
  ["M9", 277.472, 377.0], ["M9", 277.472, 381.0], ["M9", 270.272, 369.0], ["M9", 270.272, 373.0], ["M9", 270.272, 377.0], ["M9", 270.272, 381.0],
  ["M9", 277.472, 419.0], ["M9", 277.472, 423.0], ["M9", 277.472, 427.0], ["M9", 277.472, 431.0], ["M9", 270.272, 419.0], ["M9", 270.272, 423.0],
  ["M9", 270.272, 427.0], ["M9", 270.272, 431.0], ["M9", 277.472, 469.0], ["M9", 277.472, 473.0], ["M9", 277.472, 477.0], ["M9", 277.472, 481.0],
  ["M9", 270.272, 469.0], ["M9", 270.272, 473.0], ["M9", 270.272, 477.0], ["M9", 270.272, 481.0], ["M9", 277.472, 519.0], ["M9", 277.472, 523.0],
  ["M9", 277.472, 527.0], ["M9", 277.472, 531.0], ["M9", 270.272, 519.0], ["M9", 270.272, 523.0], ["M9", 270.272, 527.0], ["M9", 270.272, 531.0],
  ["M9", 277.472, 569.0], ["M9", 277.472, 573.0], ["M9", 277.472, 577.0], ["M9", 277.472, 581.0], ["M9", 270.272, 569.0], ["M9", 270.272, 573.0],
  ["M9", 270.272, 577.0], ["M9", 270.272, 581.0], ["M9", 277.472, 619.0], ["M9", 277.472, 623.0], ["M9", 277.472, 627.0], ["M9", 277.472, 631.0],
  ["M9", 270.272, 619.0], ["M9", 270.272, 623.0], ["M9", 270.272, 627.0], ["M9", 270.272, 631.0], ["M9", 327.872, 19.0], ["M9", 327.872, 23.0],
  ["M9", 327.872, 27.0], ["M9", 327.872, 31.0], ["M9", 320.672, 19.0], ["M9", 320.672, 23.0], ["M9", 320.672, 27.0], ["M9", 320.672, 31.0],
  ["M9", 327.872, 69.0], ["M9", 327.872, 73.0], ["M9", 327.872, 77.0], ["M9", 327.872, 81.0], ["M9", 320.672, 69.0], ["M9", 320.672, 73.0],
  ["M9", 320.672, 77.0], ["M9", 320.672, 81.0], ["M9", 327.872, 119.0], ["M9", 327.872, 123.0], ["M9", 327.872, 127.0], ["M9", 327.872, 131.0],
  ["M9", 320.672, 119.0], ["M9", 320.672, 123.0], ["M9", 320.672, 127.0], ["M9", 320.672, 131.0], ["M9", 327.872, 169.0], ["M9", 327.872, 173.0],
  ["M9", 327.872, 177.0], ["M9", 327.872, 181.0], ["M9", 320.672, 169.0], ["M9", 320.672, 173.0], ["M9", 320.672, 177.0], ["M9", 320.672, 181.0],
  ["M9", 327.872, 219.0], ["M9", 327.872, 223.0], ["M9", 327.872, 227.0], ["M9", 327.872, 231.0], ["M9", 320.672, 219.0], ["M9", 320.672, 223.0],
  ["M9", 320.672, 227.0], ["M9", 320.672, 231.0], ["M9", 327.872, 269.0], ["M9", 327.872, 273.0], ["M9", 327.872, 277.0], ["M9", 327.872, 281.0],
  ["M9", 320.672, 269.0], ["M9", 320.672, 273.0], ["M9", 320.672, 277.0], ["M9", 320.672, 281.0], ["M9", 327.872, 319.0], ["M9", 327.872, 323.0],
  ["M9", 327.872, 327.0], ["M9", 327.872, 331.0], ["M9", 320.672, 319.0], ["M9", 320.672, 323.0], ["M9", 320.672, 327.0], ["M9", 320.672, 331.0],
  ["M9", 327.872, 369.0], ["M9", 327.872, 373.0], ["M9", 327.872, 377.0], ["M9", 327.872, 381.0], ["M9", 320.672, 369.0], ["M9", 320.672, 373.0],
  ["M9", 320.672, 377.0], ["M9", 320.672, 381.0], ["M9", 327.872, 419.0], ["M9", 327.872, 423.0], ["M9", 327.872, 427.0], ["M9", 327.872, 431.0],
  ["M9", 320.672, 419.0], ["M9", 320.672, 423.0], ["M9", 320.672, 427.0], ["M9", 320.672, 431.0], ["M9", 327.872, 469.0], ["M9", 327.872, 473.0],
  ["M9", 327.872, 477.0], ["M9", 327.872, 481.0], ["M9", 320.672, 469.0], ["M9", 320.672, 473.0], ["M9", 320.672, 477.0], ["M9", 320.672, 481.0],
  ["M9", 327.872, 519.0], ["M9", 327.872, 523.0], ["M9", 327.872, 527.0], ["M9", 327.872, 531.0], ["M9", 320.672, 519.0], ["M9", 320.672, 523.0],
  ["M9", 320.672, 527.0], ["M9", 320.672, 531.0], ["M9", 327.872, 569.0], ["M9", 327.872, 573.0], ["M9", 327.872, 577.0], ["M9", 327.872, 581.0],
  ["M9", 320.672, 569.0], ["M9", 320.672, 573.0], ["M9", 320.672, 577.0], ["M9", 320.672, 581.0], ["M9", 327.872, 619.0], ["M9", 327.872, 623.0],
  ["M9", 327.872, 627.0], ["M9", 327.872, 631.0], ["M9", 320.672, 619.0], ["M9", 320.672, 623.0], ["M9", 320.672, 627.0], ["M9", 320.672, 631.0],
]
# VSS: 78 pads, 624 source points
sources.VSS = [
  ["M9", 51.872, 44.0], ["M9", 51.872, 48.0], ["M9", 51.872, 52.0], ["M9", 51.872, 56.0], ["M9", 44.672, 44.0], ["M9", 44.672, 48.0],
  ["M9", 44.672, 52.0], ["M9", 44.672, 56.0], ["M9", 51.872, 94.0], ["M9", 51.872, 98.0], ["M9", 51.872, 102.0], ["M9", 51.872, 106.0],
  ["M9", 44.672, 94.0], ["M9", 44.672, 98.0], ["M9", 44.672, 102.0], ["M9", 44.672, 106.0], ["M9", 51.872, 144.0], ["M9", 51.872, 148.0],
  ["M9", 51.872, 152.0], ["M9", 51.872, 156.0], ["M9", 44.672, 144.0], ["M9", 44.672, 148.0], ["M9", 44.672, 152.0], ["M9", 44.672, 156.0],
  ["M9", 51.872, 194.0], ["M9", 51.872, 198.0], ["M9", 51.872, 202.0], ["M9", 51.872, 206.0], ["M9", 44.672, 194.0], ["M9", 44.672, 198.0],
  ["M9", 44.672, 202.0], ["M9", 44.672, 206.0], ["M9", 51.872, 244.0], ["M9", 51.872, 248.0], ["M9", 51.872, 252.0], ["M9", 51.872, 256.0],
  ["M9", 44.672, 244.0], ["M9", 44.672, 248.0], ["M9", 44.672, 252.0], ["M9", 44.672, 256.0], ["M9", 51.872, 294.0], ["M9", 51.872, 298.0],
  ["M9", 51.872, 302.0], ["M9", 51.872, 306.0], ["M9", 44.672, 294.0], ["M9", 44.672, 298.0], ["M9", 44.672, 302.0], ["M9", 44.672, 306.0],
  ["M9", 51.872, 344.0], ["M9", 51.872, 348.0], ["M9", 51.872, 352.0], ["M9", 51.872, 356.0], ["M9", 44.672, 344.0], ["M9", 44.672, 348.0],
  ["M9", 44.672, 352.0], ["M9", 44.672, 356.0], ["M9", 51.872, 394.0], ["M9", 51.872, 398.0], ["M9", 51.872, 402.0], ["M9", 51.872, 406.0],
  ["M9", 44.672, 394.0], ["M9", 44.672, 398.0], ["M9", 44.672, 402.0], ["M9", 44.672, 406.0], ["M9", 51.872, 444.0], ["M9", 51.872, 448.0],
  ["M9", 51.872, 452.0], ["M9", 51.872, 456.0], ["M9", 44.672, 444.0], ["M9", 44.672, 448.0], ["M9", 44.672, 452.0], ["M9", 44.672, 456.0],
  ["M9", 51.872, 494.0], ["M9", 51.872, 498.0], ["M9", 51.872, 502.0], ["M9", 51.872, 506.0], ["M9", 44.672, 494.0], ["M9", 44.672, 498.0],
  ["M9", 44.672, 502.0], ["M9", 44.672, 506.0], ["M9", 51.872, 544.0], ["M9", 51.872, 548.0], ["M9", 51.872, 552.0], ["M9", 51.872, 556.0],
  ["M9", 44.672, 544.0], ["M9", 44.672, 548.0], ["M9", 44.672, 552.0], ["M9", 44.672, 556.0], ["M9", 51.872, 594.0], ["M9", 51.872, 598.0],
  ["M9", 51.872, 602.0], ["M9", 51.872, 606.0], ["M9", 44.672, 594.0], ["M9", 44.672, 598.0], ["M9", 44.672, 602.0], ["M9", 44.672, 606.0],
  ["M9", 51.872, 644.0], ["M9", 51.872, 648.0], ["M9", 51.872, 652.0], ["M9", 51.872, 656.0], ["M9", 44.672, 644.0], ["M9", 44.672, 648.0],
  ["M9", 44.672, 652.0], ["M9", 44.672, 656.0], ["M9", 102.272, 44.0], ["M9", 102.272, 48.0], ["M9", 102.272, 52.0], ["M9", 102.272, 56.0],
  ["M9", 95.072, 44.0], ["M9", 95.072, 48.0], ["M9", 95.072, 52.0], ["M9", 95.072, 56.0], ["M9", 102.272, 94.0], ["M9", 102.272, 98.0],
  ["M9", 102.272, 102.0], ["M9", 102.272, 106.0], ["M9", 95.072, 94.0], ["M9", 95.072, 98.0], ["M9", 95.072, 102.0], ["M9", 95.072, 106.0],
  ["M9", 102.272, 144.0], ["M9", 102.272, 148.0], ["M9", 102.272, 152.0], ["M9", 102.272, 156.0], ["M9", 95.072, 144.0], ["M9", 95.072, 148.0],
  ["M9", 95.072, 152.0], ["M9", 95.072, 156.0], ["M9", 102.272, 194.0], ["M9", 102.272, 198.0], ["M9", 102.272, 202.0], ["M9", 102.272, 206.0],
  ["M9", 95.072, 194.0], ["M9", 95.072, 198.0], ["M9", 95.072, 202.0], ["M9", 95.072, 206.0], ["M9", 102.272, 244.0], ["M9", 102.272, 248.0],
  ["M9", 102.272, 252.0], ["M9", 102.272, 256.0], ["M9", 95.072, 244.0], ["M9", 95.072, 248.0], ["M9", 95.072, 252.0], ["M9", 95.072, 256.0],
  ["M9", 102.272, 294.0], ["M9", 102.272, 298.0], ["M9", 102.272, 302.0], ["M9", 102.272, 306.0], ["M9", 95.072, 294.0], ["M9", 95.072, 298.0],
  ["M9", 95.072, 302.0], ["M9", 95.072, 306.0], ["M9", 102.272, 344.0], ["M9", 102.272, 348.0], ["M9", 102.272, 352.0], ["M9", 102.272, 356.0],
  ["M9", 95.072, 344.0], ["M9", 95.072, 348.0], ["M9", 95.072, 352.0], ["M9", 95.072, 356.0], ["M9", 102.272, 394.0], ["M9", 102.272, 398.0],
  ["M9", 102.272, 402.0], ["M9", 102.272, 406.0], ["M9", 95.072, 394.0], ["M9", 95.072, 398.0], ["M9", 95.072, 402.0], ["M9", 95.072, 406.0],
  ["M9", 102.272, 444.0], ["M9", 102.272, 448.0], ["M9", 102.272, 452.0], ["M9", 102.272, 456.0], ["M9", 95.072, 444.0], ["M9", 95.072, 448.0],
  ["M9", 95.072, 452.0], ["M9", 95.072, 456.0], ["M9", 102.272, 494.0], ["M9", 102.272, 498.0], ["M9", 102.272, 502.0], ["M9", 102.272, 506.0],
  ["M9", 95.072, 494.0], ["M9", 95.072, 498.0], ["M9", 95.072, 502.0], ["M9", 95.072, 506.0], ["M9", 102.272, 544.0], ["M9", 102.272, 548.0],
  ["M9", 102.272, 552.0], ["M9", 102.272, 556.0], ["M9", 95.072, 544.0], ["M9", 95.072, 548.0], ["M9", 95.072, 552.0], ["M9", 95.072, 556.0],
  ["M9", 102.272, 594.0], ["M9", 102.272, 598.0], ["M9", 102.272, 602.0], ["M9", 102.272, 606.0], ["M9", 95.072, 594.0], ["M9", 95.072, 598.0],
  ["M9", 95.072, 602.0], ["M9", 95.072, 606.0], ["M9", 102.272, 644.0], ["M9", 102.272, 648.0], ["M9", 102.272, 652.0], ["M9", 102.272, 656.0],
  ["M9", 95.072, 644.0], ["M9", 95.072, 648.0], ["M9", 95.072, 652.0], ["M9", 95.072, 656.0], ["M9", 152.672, 44.0], ["M9", 152.672, 48.0],
  ["M9", 152.672, 52.0], ["M9", 152.672, 56.0], ["M9", 145.472, 44.0], ["M9", 145.472, 48.0], ["M9", 145.472, 52.0], ["M9", 145.472, 56.0],
  ["M9", 152.672, 94.0], ["M9", 152.672, 98.0], ["M9", 152.672, 102.0], ["M9", 152.672, 106.0], ["M9", 145.472, 94.0], ["M9", 145.472, 98.0],
  ["M9", 145.472, 102.0], ["M9", 145.472, 106.0], ["M9", 152.672, 144.0], ["M9", 152.672, 148.0], ["M9", 152.672, 152.0], ["M9", 152.672, 156.0],
  ["M9", 145.472, 144.0], ["M9", 145.472, 148.0], ["M9", 145.472, 152.0], ["M9", 145.472, 156.0], ["M9", 152.672, 194.0], ["M9", 152.672, 198.0],
  ["M9", 152.672, 202.0], ["M9", 152.672, 206.0], ["M9", 145.472, 194.0], ["M9", 145.472, 198.0], ["M9", 145.472, 202.0], ["M9", 145.472, 206.0],
  ["M9", 152.672, 244.0], ["M9", 152.672, 248.0], ["M9", 152.672, 252.0], ["M9", 152.672, 256.0], ["M9", 145.472, 244.0], ["M9", 145.472, 248.0],
  ["M9", 145.472, 252.0], ["M9", 145.472, 256.0], ["M9", 152.672, 294.0], ["M9", 152.672, 298.0], ["M9", 152.672, 302.0], ["M9", 152.672, 306.0],
  ["M9", 145.472, 294.0], ["M9", 145.472, 298.0], ["M9", 145.472, 302.0], ["M9", 145.472, 306.0], ["M9", 152.672, 344.0], ["M9", 152.672, 348.0],
  ["M9", 152.672, 352.0], ["M9", 152.672, 356.0], ["M9", 145.472, 344.0], ["M9", 145.472, 348.0], ["M9", 145.472, 352.0], ["M9", 145.472, 356.0],
  ["M9", 152.672, 394.0], ["M9", 152.672, 398.0], ["M9", 152.672, 402.0], ["M9", 152.672, 406.0], ["M9", 145.472, 394.0], ["M9", 145.472, 398.0],
  ["M9", 145.472, 402.0], ["M9", 145.472, 406.0], ["M9", 152.672, 444.0], ["M9", 152.672, 448.0], ["M9", 152.672, 452.0], ["M9", 152.672, 456.0],
  ["M9", 145.472, 444.0], ["M9", 145.472, 448.0], ["M9", 145.472, 452.0], ["M9", 145.472, 456.0], ["M9", 152.672, 494.0], ["M9", 152.672, 498.0],
  ["M9", 152.672, 502.0], ["M9", 152.672, 506.0], ["M9", 145.472, 494.0], ["M9", 145.472, 498.0], ["M9", 145.472, 502.0], ["M9", 145.472, 506.0],
  ["M9", 152.672, 544.0], ["M9", 152.672, 548.0], ["M9", 152.672, 552.0], ["M9", 152.672, 556.0], ["M9", 145.472, 544.0], ["M9", 145.472, 548.0],
  ["M9", 145.472, 552.0], ["M9", 145.472, 556.0], ["M9", 152.672, 594.0], ["M9", 152.672, 598.0], ["M9", 152.672, 602.0], ["M9", 152.672, 606.0],
  ["M9", 145.472, 594.0], ["M9", 145.472, 598.0], ["M9", 145.472, 602.0], ["M9", 145.472, 606.0], ["M9", 152.672, 644.0], ["M9", 152.672, 648.0],
  ["M9", 152.672, 652.0], ["M9", 152.672, 656.0], ["M9", 145.472, 644.0], ["M9", 145.472, 648.0], ["M9", 145.472, 652.0], ["M9", 145.472, 656.0],
  ["M9", 203.072, 44.0], ["M9", 203.072, 48.0], ["M9", 203.072, 52.0], ["M9", 203.072, 56.0], ["M9", 195.872, 44.0], ["M9", 195.872, 48.0],
  ["M9", 195.872, 52.0], ["M9", 195.872, 56.0], ["M9", 203.072, 94.0], ["M9", 203.072, 98.0], ["M9", 203.072, 102.0], ["M9", 203.072, 106.0],
  ["M9", 195.872, 94.0], ["M9", 195.872, 98.0], ["M9", 195.872, 102.0], ["M9", 195.872, 106.0], ["M9", 203.072, 144.0], ["M9", 203.072, 148.0],
  ["M9", 203.072, 152.0], ["M9", 203.072, 156.0], ["M9", 195.872, 144.0], ["M9", 195.872, 148.0], ["M9", 195.872, 152.0], ["M9", 195.872, 156.0],
  ["M9", 203.072, 194.0], ["M9", 203.072, 198.0], ["M9", 203.072, 202.0], ["M9", 203.072, 206.0], ["M9", 195.872, 194.0], ["M9", 195.872, 198.0],
  ["M9", 195.872, 202.0], ["M9", 195.872, 206.0], ["M9", 203.072, 244.0], ["M9", 203.072, 248.0], ["M9", 203.072, 252.0], ["M9", 203.072, 256.0],
  ["M9", 195.872, 244.0], ["M9", 195.872, 248.0], ["M9", 195.872, 252.0], ["M9", 195.872, 256.0], ["M9", 203.072, 294.0], ["M9", 203.072, 298.0],
  ["M9", 203.072, 302.0], ["M9", 203.072, 306.0], ["M9", 195.872, 294.0], ["M9", 195.872, 298.0], ["M9", 195.872, 302.0], ["M9", 195.872, 306.0],
  ["M9", 203.072, 344.0], ["M9", 203.072, 348.0], ["M9", 203.072, 352.0], ["M9", 203.072, 356.0], ["M9", 195.872, 344.0], ["M9", 195.872, 348.0],
  ["M9", 195.872, 352.0], ["M9", 195.872, 356.0], ["M9", 203.072, 394.0], ["M9", 203.072, 398.0], ["M9", 203.072, 402.0], ["M9", 203.072, 406.0],
  ["M9", 195.872, 394.0], ["M9", 195.872, 398.0], ["M9", 195.872, 402.0], ["M9", 195.872, 406.0], ["M9", 203.072, 444.0], ["M9", 203.072, 448.0],
  ["M9", 203.072, 452.0], ["M9", 203.072, 456.0], ["M9", 195.872, 444.0], ["M9", 195.872, 448.0], ["M9", 195.872, 452.0], ["M9", 195.872, 456.0],
  ["M9", 203.072, 494.0], ["M9", 203.072, 498.0], ["M9", 203.072, 502.0], ["M9", 203.072, 506.0], ["M9", 195.872, 494.0], ["M9", 195.872, 498.0],
  ["M9", 195.872, 502.0], ["M9", 195.872, 506.0], ["M9", 203.072, 544.0], ["M9", 203.072, 548.0], ["M9", 203.072, 552.0], ["M9", 203.072, 556.0],
  ["M9", 195.872, 544.0], ["M9", 195.872, 548.0], ["M9", 195.872, 552.0], ["M9", 195.872, 556.0], ["M9", 203.072, 594.0], ["M9", 203.072, 598.0],
  ["M9", 203.072, 602.0], ["M9", 203.072, 606.0], ["M9", 195.872, 594.0], ["M9", 195.872, 598.0], ["M9", 195.872, 602.0], ["M9", 195.872, 606.0],
  ["M9", 203.072, 644.0], ["M9", 203.072, 648.0], ["M9", 203.072, 652.0], ["M9", 203.072, 656.0], ["M9", 195.872, 644.0], ["M9", 195.872, 648.0],
  ["M9", 195.872, 652.0], ["M9", 195.872, 656.0], ["M9", 253.472, 44.0], ["M9", 253.472, 48.0], ["M9", 253.472, 52.0], ["M9", 253.472, 56.0],
  ["M9", 246.272, 44.0], ["M9", 246.272, 48.0], ["M9", 246.272, 52.0], ["M9", 246.272, 56.0], ["M9", 253.472, 94.0], ["M9", 253.472, 98.0],
  ["M9", 253.472, 102.0], ["M9", 253.472, 106.0], ["M9", 246.272, 94.0], ["M9", 246.272, 98.0], ["M9", 246.272, 102.0], ["M9", 246.272, 106.0],
  ["M9", 253.472, 144.0], ["M9", 253.472, 148.0], ["M9", 253.472, 152.0], ["M9", 253.472, 156.0], ["M9", 246.272, 144.0], ["M9", 246.272, 148.0],
  ["M9", 246.272, 152.0], ["M9", 246.272, 156.0], ["M9", 253.472, 194.0], ["M9", 253.472, 198.0], ["M9", 253.472, 202.0], ["M9", 253.472, 206.0],
  ["M9", 246.272, 194.0], ["M9", 246.272, 198.0], ["M9", 246.272, 202.0], ["M9", 246.272, 206.0], ["M9", 253.472, 244.0], ["M9", 253.472, 248.0],
  ["M9", 253.472, 252.0], ["M9", 253.472, 256.0], ["M9", 246.272, 244.0], ["M9", 246.272, 248.0], ["M9", 246.272, 252.0], ["M9", 246.272, 256.0],
  ["M9", 253.472, 294.0], ["M9", 253.472, 298.0], ["M9", 253.472, 302.0], ["M9", 253.472, 306.0], ["M9", 246.272, 294.0], ["M9", 246.272, 298.0],
  ["M9", 246.272, 302.0], ["M9", 246.272, 306.0], ["M9", 253.472, 344.0], ["M9", 253.472, 348.0], ["M9", 253.472, 352.0], ["M9", 253.472, 356.0],
  ["M9", 246.272, 344.0], ["M9", 246.272, 348.0], ["M9", 246.272, 352.0], ["M9", 246.272, 356.0], ["M9", 253.472, 394.0], ["M9", 253.472, 398.0],
  ["M9", 253.472, 402.0], ["M9", 253.472, 406.0], ["M9", 246.272, 394.0], ["M9", 246.272, 398.0], ["M9", 246.272, 402.0], ["M9", 246.272, 406.0],
  ["M9", 253.472, 444.0], ["M9", 253.472, 448.0], ["M9", 253.472, 452.0], ["M9", 253.472, 456.0], ["M9", 246.272, 444.0], ["M9", 246.272, 448.0],
  ["M9", 246.272, 452.0], ["M9", 246.272, 456.0], ["M9", 253.472, 494.0], ["M9", 253.472, 498.0], ["M9", 253.472, 502.0], ["M9", 253.472, 506.0],
  ["M9", 246.272, 494.0], ["M9", 246.272, 498.0], ["M9", 246.272, 502.0], ["M9", 246.272, 506.0], ["M9", 253.472, 544.0], ["M9", 253.472, 548.0],
  ["M9", 253.472, 552.0], ["M9", 253.472, 556.0], ["M9", 246.272, 544.0], ["M9", 246.272, 548.0], ["M9", 246.272, 552.0], ["M9", 246.272, 556.0],
  ["M9", 253.472, 594.0], ["M9", 253.472, 598.0], ["M9", 253.472, 602.0], ["M9", 253.472, 606.0], ["M9", 246.272, 594.0], ["M9", 246.272, 598.0],
  ["M9", 246.272, 602.0], ["M9", 246.272, 606.0], ["M9", 253.472, 644.0], ["M9", 253.472, 648.0], ["M9", 253.472, 652.0], ["M9", 253.472, 656.0],
  ["M9", 246.272, 644.0], ["M9", 246.272, 648.0], ["M9", 246.272, 652.0], ["M9", 246.272, 656.0], ["M9", 303.872, 44.0], ["M9", 303.872, 48.0],
  ["M9", 303.872, 52.0], ["M9", 303.872, 56.0], ["M9", 296.672, 44.0], ["M9", 296.672, 48.0], ["M9", 296.672, 52.0], ["M9", 296.672, 56.0],
  ["M9", 303.872, 94.0], ["M9", 303.872, 98.0], ["M9", 303.872, 102.0], ["M9", 303.872, 106.0], ["M9", 296.672, 94.0], ["M9", 296.672, 98.0],
  ["M9", 296.672, 102.0], ["M9", 296.672, 106.0], ["M9", 303.872, 144.0], ["M9", 303.872, 148.0], ["M9", 303.872, 152.0], ["M9", 303.872, 156.0],
  ["M9", 296.672, 144.0], ["M9", 296.672, 148.0], ["M9", 296.672, 152.0], ["M9", 296.672, 156.0], ["M9", 303.872, 194.0], ["M9", 303.872, 198.0],
  ["M9", 303.872, 202.0], ["M9", 303.872, 206.0], ["M9", 296.672, 194.0], ["M9", 296.672, 198.0], ["M9", 296.672, 202.0], ["M9", 296.672, 206.0],
  ["M9", 303.872, 244.0], ["M9", 303.872, 248.0], ["M9", 303.872, 252.0], ["M9", 303.872, 256.0], ["M9", 296.672, 244.0], ["M9", 296.672, 248.0],
  ["M9", 296.672, 252.0], ["M9", 296.672, 256.0], ["M9", 303.872, 294.0], ["M9", 303.872, 298.0], ["M9", 303.872, 302.0], ["M9", 303.872, 306.0],
  ["M9", 296.672, 294.0], ["M9", 296.672, 298.0], ["M9", 296.672, 302.0], ["M9", 296.672, 306.0], ["M9", 303.872, 344.0], ["M9", 303.872, 348.0],
  ["M9", 303.872, 352.0], ["M9", 303.872, 356.0], ["M9", 296.672, 344.0], ["M9", 296.672, 348.0], ["M9", 296.672, 352.0], ["M9", 296.672, 356.0],
  ["M9", 303.872, 394.0], ["M9", 303.872, 398.0], ["M9", 303.872, 402.0], ["M9", 303.872, 406.0], ["M9", 296.672, 394.0], ["M9", 296.672, 398.0],
  ["M9", 296.672, 402.0], ["M9", 296.672, 406.0], ["M9", 303.872, 444.0], ["M9", 303.872, 448.0], ["M9", 303.872, 452.0], ["M9", 303.872, 456.0],
  ["M9", 296.672, 444.0], ["M9", 296.672, 448.0], ["M9", 296.672, 452.0], ["M9", 296.672, 456.0], ["M9", 303.872, 494.0], ["M9", 303.872, 498.0],
  ["M9", 303.872, 502.0], ["M9", 303.872, 506.0], ["M9", 296.672, 494.0], ["M9", 296.672, 498.0], ["M9", 296.672, 502.0], ["M9", 296.672, 506.0],
  ["M9", 303.872, 544.0], ["M9", 303.872, 548.0], ["M9", 303.872, 552.0], ["M9", 303.872, 556.0], ["M9", 296.672, 544.0], ["M9", 296.672, 548.0],
  ["M9", 296.672, 552.0], ["M9", 296.672, 556.0], ["M9", 303.872, 594.0], ["M9", 303.872, 598.0], ["M9", 303.872, 602.0], ["M9", 303.872, 606.0],
  ["M9", 296.672, 594.0], ["M9", 296.672, 598.0], ["M9", 296.672, 602.0], ["M9", 296.672, 606.0], ["M9", 303.872, 644.0], ["M9", 303.872, 648.0],
  ["M9", 303.872, 652.0], ["M9", 303.872, 656.0], ["M9", 296.672, 644.0], ["M9", 296.672, 648.0], ["M9", 296.672, 652.0], ["M9", 296.672, 656.0],
]
