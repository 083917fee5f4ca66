# Top level: four classification slices, statistics strip and host port
include = ["signoff/top.limits.toml", "signoff/top_sources.toml"]
name = "top-$stage"
design = "design.json"

# The top is large for the deck and extraction steps, so every tool gets three times its time-out
patience = 3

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

# The hardened slice, with the hand-off views of its routed layout
[[macro]]
name = "arborg_slice"
lef = "build/flow/slice/handoff/arborg_slice.lef"
gds = "build/flow/slice/final.gds"
lib = { slow = "build/flow/slice/handoff/arborg_slice_SS.lib", typical = "build/flow/slice/handoff/arborg_slice_TT.lib", fast = "build/flow/slice/handoff/arborg_slice_FF.lib" }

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

# A transfer is NONSEQ or SEQ, which the upper transfer-type bit alone tells
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ have htrans[1] set and IDLE and BUSY have it clear, and the slave answers IDLE and BUSY alike with a zero-wait OKAY, so htrans[0] is not read"

# Crossings of the host bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_fabric.request_toggle", "u_bridge.u_core.acknowledge_toggle"]
reason = "request and acknowledge toggles of the host bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_fabric.request_addr", "u_bridge.u_fabric.request_write", "u_bridge.u_fabric.request_wdata"]
reason = "held from before the request toggle changes until it is acknowledged; the core side loads them only on a change of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_core.acknowledge_rdata", "u_bridge.u_core.acknowledge_error"]
reason = "held from before the acknowledge toggle changes until the next request; the fabric side reads them only once the synchronized acknowledge toggle equals its request toggle"

# Each domain's reset reaches the other only through a reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asserted at once and released after two edges of the receiving clock, in the core domain and in the bridge's fabric half; no mode bypasses them"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_fabric_reset_core_sync.sync_first", "u_fabric_reset_core_sync.reset_out_n"]
reason = "the host reset enters the core domain through a reset synchronizer; the fabric half uses it as a synchronous reset, timed with the host input budget"

# Feed points, which follow the routed M7 straps
[[rebuilt]]
committed = "signoff/top_sources.toml"
built = "build/power/top_sources.toml"
