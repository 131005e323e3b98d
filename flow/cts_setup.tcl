# Before the clock tree: clones of wide flip-flops, then the trunk
set flow_dir [file dirname [info script]]
source [file join $flow_dir fanout_clones.tcl]
estimate_parasitics -placement
repair_design
source [file join $flow_dir clock_trunk.tcl]
