# Classification slice, hardened once and placed four times in the top
include = "signoff/slice.limits.toml"
name = "slice-$stage"
design = "designs/slice.json"

# The stage whose layout is judged; CI gives "place" for the macros and grid of the placed level
[vars]
stage = "final"

[files]
synth = "build/flow/slice/synth.v"
def = "build/flow/slice/$stage.def"
gds = "build/flow/slice/final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slice_capture.sdc"]

# Memories, with the project's own models since the kit ships none
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.sv"]

# The top's regfiles, which the testbench runs around the slice
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# Port budgets, derived from the top's: headers get the top's 45% plus its port buffer and wire,
# results leave the rest of the cycle to the wire and the strip register at edge 13
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_pct = [0.0, 52.0]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0.0, 15.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Tester budgets in the scan modes: the top's 40% and its wire to the slice
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drive and load at every port: the top's port buffer
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan flops are swapped in and stitched after the floorplan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout; the RTL ties the scan outputs low"

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "scan_mode"]
reason = "every slice register is a whole word, so the byte offset is not decoded; the slice has no test-mode logic, since it has no clock gate or asynchronous reset to bypass"
