# scan flops in place of plain flops, before any placement
source $::env(HOOK_DIR)/scan/swap.tcl
