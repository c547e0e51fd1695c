# Scan chains, stitched by location once the flip-flops have their places
if {$::env(DESIGN_NAME) eq "kvc_slice"} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
} elseif {$::env(DESIGN_NAME) eq "kvc_top"} {
  source [file join [file dirname [info script]] scan_stitch_top.tcl]
}

# Supplies of the cells that placement repair added
# The stock flow joins them only in its final report; we join them here so that the placed
# database, which CI checks, has no open supply pin.
global_connect
