include = "signoff/ni_slice.limits.toml"
design = "$revb/designs/ni_slice.json"

# Revision B's design file names the RTL and bench of the patched copy of the checkout, which
# make revb-designs writes under the revision-B build folder.
[vars]
revb = "build/revb"
base = "build/flow"

[files]
synth = "$revb/flow/ni_slice/synth.v"
odb = "$revb/flow/ni_slice/final.odb"
gds = "$revb/flow/ni_slice/final.gds"

[frozen]
start = "$base/ni_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B is synthesized again and placed and routed in the base slice's outline, with its pins"

[[mode]]
name = "func"
sdc = ["constraints/ni_slice_func.sdc", "constraints/ni_slice_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ni_slice_shift.sdc", "constraints/ni_slice_ports.sdc"]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.500]
load_ff = 4

[[timing.port]]
name = "inj_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ej_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "node_id*"
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_id*"
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "seq_clear"
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mrd_*"
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mwr_*"
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dsc_*"
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
output_ns = [0.0, 0.470]
load_ff = 10

# The slice's own bench drives its spine ports, which the top's bench sees only through the top
[[extra_bench]]
top = "ni_slice_tb"
files = ["$revb/flow_tree/tb/ni_tb_pkg.sv", "$revb/flow_tree/tb/slice/ni_slice_tb.sv"]
plusargs = ["+test=send +seed=1", "+test=send +seed=2", "+test=msg_table +seed=3"]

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
what = "unread_input"
names = ["ej_flit[128]", "ej_flit[129]", "ej_flit[130]", "ej_flit[131]", "ej_flit[132]", "ej_flit[133]",
         "ej_flit[134]", "ej_flit[135]", "ej_flit[136]", "ej_flit[137]", "ej_flit[138]", "ej_flit[139]",
         "ej_flit[140]", "reg_req_wdata[28]", "reg_req_wdata[29]", "reg_req_wdata[30]", "reg_req_wdata[31]"]
reason = "flit bits 140:128 are reserved and ignored when received; no slice register has a writable field above bit 27"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# Each SRAM and register file is counted at 2.5 mW.
[power]
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x64 = 2.5

# REVISION-B TARGETS
# The CRC cases run in the design file's ooo run (+crc). The SLVT share is measured by the
# project's vt-share script (make revb-vt-share), since this command has no figure for it.
# Utilization is held within half a point of the specification's 54%.
[[goal]]
figure = "utilisation_pct"
min = 53.5
max = 54.5
