# Murun-HDPC engine top level
include = ["signoff/hdpc_top.limits.toml", "flow/hdpc_top/bumps.toml"]
design = "designs/hdpc_top.json"
patience = 3

[vars]
slice = "build/hdpc_slice/handoff"
slice_build = "build/hdpc_slice"
slice_typical = "build/hdpc_slice/handoff/hdpc_slice_typical.lib"

[files]
synth = "build/hdpc_top/1_synth.v"
odb = "build/hdpc_top/8_eco.odb"
gds = "build/hdpc_top/8_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/hdpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdpc_top.shift.sdc"]

# hardened partition, placed eight times
[[macro]]
name = "hdpc_slice"
lef = "$slice/hdpc_slice.lef"
lib = { slow = "$slice/hdpc_slice_slow.lib", typical = "$slice_typical", fast = "$slice/hdpc_slice_fast.lib" }
gds = "$slice_build/7_eco.gds"

# SRAMs inside the partition
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map's writable fields are DIMS bits 15 to 0 and CTRL bit 0; the upper half of a write is ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout; the RTL ties the scan outputs low"

# register port to core and back
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
reason = "outside pins, each into a two-flop synchroniser in every domain that it resets: rst_n in clk, rst_reg_n in clk_reg and in clk for the core side of the register crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.cross_req", "u_core_if.cross_ack"]
reason = "four-phase request and acknowledge between clk_reg and clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.cross_kind", "u_regport.cross_rows", "u_regport.cross_cols", "u_core_if.cross_data"]
reason = "payloads held stable while the request or the acknowledge is high; rst_reg_n resets the core side too, so the core never samples a request or payload from before the register side's reset"

# ports that the specification leaves free: clock drivers, resets, scan, and the functional ports in shift
[[timing.port]]
name = "clk*"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "rst*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the partition views that the top is built from, committed with the hand-off set
[[rebuilt]]
committed = "handoff/hdpc_slice/hdpc_slice.lef"
built = "$slice/hdpc_slice.lef"

[[rebuilt]]
committed = "handoff/hdpc_slice/hdpc_slice_*.lib"
built = "$slice/hdpc_slice_*.lib"
