# ============================================================================
# chains_bad_unlisted.tcl : a scan flop outside every chain
# ============================================================================
# expect: FAIL chains: u_unlisted_flop is on no chain

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A scan flop that is not a spare must stand on a chain. It is placed on
# the first spare flop, whose name alone keeps it off the chains.
set spare [$block findInst spare_00_flop]
if {$spare eq "NULL"} {
  error "no spare_00_flop in $::env(CHECK_ODB)"
}
set flop [odb::dbInst_create $block [$spare getMaster] u_unlisted_flop]
$flop setLocation {*}[$spare getLocation]
$flop setPlacementStatus PLACED

write_db $::env(BAD_ODB)
