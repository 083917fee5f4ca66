# Top level: four classification slices, statistics strip and host port
include = "signoff/top.limits.toml"
name = "top-$stage"
design = "design.json"

# The stage whose layout is judged; CI gives "place" for the macros and grid of the placed level
[vars]
stage = "final"

[files]
synth = "build/flow/top/synth.v"
def = "build/flow/top/$stage.def"
gds = "build/flow/top/final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/top_capture.sdc"]

# The hardened slice, with its views from the slice's own flow
[[macro]]
name = "arborg_slice"
lef = "build/flow/slice/arborg_slice.lef"
gds = "build/flow/slice/final.gds"
lib = { slow = "build/flow/slice/arborg_slice_SS.lib", typical = "build/flow/slice/arborg_slice_TT.lib", fast = "build/flow/slice/arborg_slice_FF.lib" }

# Memories, at both levels, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# Scan flops are swapped in and stitched after the floorplan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout; the RTL ties the top's own scan outputs low"

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot"]
reason = "the block decodes a 4 KB window and serves bursts as single transfers, so the address above bit 11, the burst type and the protection bits are not read"
