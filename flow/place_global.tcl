# First global placement, on which the scan chains are stitched. It is not
# timing driven: at the top that placer buffered every late net on its own
# and added some 16,000 buffers, where repair after the stitch needs fewer.

source [file join [file dirname [info script]] read.tcl]

global_placement -routability_driven -density $env(PLACE_DENSITY)
global_connect

write_db $build/5_global.odb
