include = "signoff/dsb_slice.limits.toml"
design = "designs/dsb_slice.json"

[files]
synth = "build/synth/dsb_slice/dsb_slice.v"
def = "build/slice/6_final.def"
gds = "build/slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dsb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsb_slice.sdc"]

# FUNCTIONAL PERIOD
# Release 1.3 is the 1.2 GHz grade: the locked limits allow up to 909 ps, and
# this goal holds the functional clock at 833 ps.
[[goal]]
figure = "period_ns"
max = 0.833

# PARTITION BUDGETS
# Outside shares of the slice ports at 833 ps, derived in doc/plan.rst from
# flat timing of the routed levels. Each holds in all four placements.
[[timing.port]]
name = "look_rsp_*"
modes = ["func"]
input_ns = [0.04, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "crd_return*"
modes = ["func"]
output_ns = [-0.03, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "crd_return*"
modes = ["shift"]
output_ns = [-0.03, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.05, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "slice_id*"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "look_req_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [-0.05, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "look_req_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [-0.05, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "iss_*"
modes = ["shift"]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30.0

[[timing.port]]
name = "look_rsp_*"
modes = ["shift"]
input_ns = [0.04, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.05, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cmd_data[125]", "cmd_data[126]"]
reason = "the slice bits of the queue number only steer the word at the top; the slice takes its number from slice_id"

[[allow]]
what = "constant_output"
names = ["iss_data[124]", "iss_data[127]", "iss_data[252]", "iss_data[255]"]
reason = "the kind bit of an issued descriptor is 0 and bit 124 is the issue port's own number"
