include = "signoff/ni_top.limits.toml"
design = "designs/ni_top.json"
patience = 3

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

[[macro]]
name = "ni_slice"
lef = "build/flow/ni_slice/views/ni_slice.lef"
gds = "build/flow/ni_slice/final.gds"
lib = { slow = "build/flow/ni_slice/views/ni_slice_ss.lib", typical = "build/flow/ni_slice/views/ni_slice_tt.lib", fast = "build/flow/ni_slice/views/ni_slice_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"
