# chains are ordered by location once the cells have places
source $::env(HOOK_DIR)/scan/stitch.tcl
