# Sign-off configuration of the ofdr level
include = "signoff/ofdr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ofdr.v"
def = "build/flow/final/ofdr.def"
gds = "build/flow/final/ofdr.gds"

# Release 2.4 is a metal-only change of release 2.3's layout, which the
# same build rebuilds from the committed base netlist
[frozen]
start = "build/flow/base/ofdr.def"
keep = ["base_layers", "placement", "pins", "outline", "ports"]
reason = "release 2.4 changes release 2.3's layout on Metal1 to TopMetal1 alone, on its spare cells and revision ties"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow after the first global placement"

# The kit's extra rules run on one core and take over an hour on this die;
# a release run leaves them out above 10,000 cells as well.
[decks]
extra_rules = false

# Crossings between clk and hclk, all inside the host bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_bus.request_level", "u_host.u_registers.acknowledge_level"]
reason = "the bridge's four-phase request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "the compute reset is applied asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_host.u_bus.bus_reset_flag", "u_host.u_registers.compute_reset_flag"]
reason = "each side's reset state is synchronized into the other side, where it aborts a transfer in flight"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_bus.request_address", "u_host.u_bus.request_write", "u_host.u_bus.request_data"]
reason = "held request words, taken by the compute side only while the synchronized request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_registers.response_data", "u_host.u_registers.response_error"]
reason = "held response words, taken by the bus side only while the synchronized acknowledge level is high"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, and the subordinate treats each pair alike"

# Hand-off views that make views rebuilds from the routed layout
[[rebuilt]]
committed = "views/ofdr.lef"
built = "build/views/ofdr.lef"

[[rebuilt]]
committed = "views/ofdr_*.lib"
built = "build/views/ofdr_*.lib"

[[rebuilt]]
committed = "constraints/handoff/ofdr_*.sdc"
built = "build/views/ofdr_*_*.sdc"
