# Sign-off configuration of the ofdr level
include = "signoff/ofdr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ofdr.v"
def = "build/flow/final/ofdr.def"
gds = "build/flow/final/ofdr.gds"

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
