# Before global placement: room around the twiddle tables, lane fences
source [file join [file dirname [info script]] table_padding.tcl]
source [file join [file dirname [info script]] lane_regions.tcl]
