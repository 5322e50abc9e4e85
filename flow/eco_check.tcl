# ============================================================================
# eco_check.tcl : verdict on the routed block, repair or copy
# ============================================================================

source [file join [file dirname [info script]] eco_extract.tcl]

# A verdict from an earlier run must not outlive a check that fails.
set verdict_file $::env(RESULTS_DIR)/5_4_eco_verdict.txt
file delete -force $verdict_file

# ============================================================================
# Extraction
# ============================================================================

# Sign-off extracts from the database alone, with the via resistances it
# holds, and so does this check.
read_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_check.spef

# ============================================================================
# Verdict
# ============================================================================

set figures [eco_signoff_figures route $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco_check.spef]

# The first word decides the ECO stage, the rest is kept for the record.
set verdict [expr {[eco_signoff_miss $figures] ? "miss" : "pass"}]
set out [open $verdict_file w]
puts $out $verdict
dict for {key value} $figures {
  puts $out [format "%-15s %s" $key $value]
}
close $out
puts "eco check: $verdict"
