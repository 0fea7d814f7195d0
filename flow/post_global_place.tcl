# AFTER GLOBAL PLACEMENT
# Scan chains are stitched by location once the flops have their places, and the cells that
# this and earlier steps added get their supply pins.
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/global_connect.tcl
