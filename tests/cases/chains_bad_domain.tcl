# ============================================================================
# chains_bad_domain.tcl : a cfg_clk chain swapped into a core_clk chain
# ============================================================================
# expect: chains

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The fifth flops of the first and the last chain trade scan inputs, so
# each chain runs on in the other's clock domain.
set stream [open $::env(CHAINS)]
set fifth {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\d+) 4 (\S+) (\S+)$} $line -> chain clock name]} {
    dict set fifth $chain [list $clock $name]
  }
}
close $stream
lassign [dict get $fifth 0] first_clock first_name
lassign [dict get $fifth 31] last_clock last_name
if {$first_clock eq $last_clock} {
  error "chains 0 and 31 are both on $first_clock"
}
set first [[$block findInst $first_name] findITerm SI]
set last  [[$block findInst $last_name] findITerm SI]
set first_net [$first getNet]
set last_net  [$last getNet]
$first disconnect
$last disconnect
$first connect $last_net
$last connect $first_net

write_db $::env(BAD_ODB)
