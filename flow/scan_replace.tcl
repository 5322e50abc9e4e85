# ============================================================================
# scan_replace.tcl : swap plain flops for scan flops of equal drive
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Every DFFHQNxN becomes SDFHxN with the same name, place and nets. SE and SI
# stay open until the chains are stitched after global placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend kept $inst
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "No scan flop for $master_name"
  }

  set name   [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}

# Only the four reset synchronizer flops, with their asynchronous clear,
# may stay off the chains.
set unexpected {}
foreach inst $kept {
  if {![string match u_*_reset_sync.* [$inst getName]]} {
    lappend unexpected "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $unexpected] || [llength $kept] != 4} {
  utl::error FLW 911 "Flops left without scan: [llength $kept], unexpected: [join $unexpected {, }]"
}
utl::info FLW 912 "Scan flops swapped in: $swapped, synchronizer flops kept: [llength $kept]"

global_connect
