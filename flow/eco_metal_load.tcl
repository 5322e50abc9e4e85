# ============================================================================
# eco_metal_load.tcl : ECO database from the patched DEF
# ============================================================================

set scratch $::env(ECO_METAL_SCRATCH)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $scratch/patched.def

# Every signal net with two or more pins carries a wire
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  utl::error FLW 978 "eco_metal_load: [llength $open_nets] nets without wires: [lrange $open_nets 0 9]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $scratch/final.def
