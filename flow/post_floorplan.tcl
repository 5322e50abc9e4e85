# ============================================================================
# post_floorplan.tcl : pin placement and scan flop swap
# ============================================================================

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_replace.tcl]
