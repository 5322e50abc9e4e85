# ============================================================================
# handoff_readback.tcl : netlist, SDC and SPEF read as the top reads them
# ============================================================================
# Run in sta with HANDOFF_NETLIST, HANDOFF_SDC, HANDOFF_SEQ_DIR (the folder
# of the sequential libraries) and HANDOFF_SPEFS, a list of corner and file
# pairs. Without SPEF the netlist is read at SS alone.

foreach input [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SDC) {*}[dict values $::env(HANDOFF_SPEFS)]] {
  if {![file isfile $input] || [file size $input] == 0} {
    puts "ERROR: missing input $input"
    exit 1
  }
}

set tags {ss SS ff FF tt TT}
set corners [dict keys $::env(HANDOFF_SPEFS)]
if {[llength $corners] == 0} {
  set corners ss
}
define_corners {*}$corners

set libraries  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sequential $::env(HANDOFF_SEQ_DIR)
foreach corner $corners {
  set tag [dict get $tags $corner]
  set sequential_libraries [glob -nocomplain $sequential/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${tag}_nldm_2\[12\]*.lib*]
  if {[llength $sequential_libraries] != 3} {
    puts "ERROR: [llength $sequential_libraries] sequential libraries at $tag in $sequential, expected 3"
    exit 1
  }
  set combinational_libraries [glob $libraries/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_${tag}_nldm_2\[12\]*.lib*]
  foreach library [lsort [concat $combinational_libraries $sequential_libraries]] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $libraries/fakeram7_64x256.lib
}

read_verilog $::env(HANDOFF_NETLIST)
if {![link_design iseran_fec]} {
  puts "ERROR: $::env(HANDOFF_NETLIST) does not link"
  exit 1
}

# A name that matches nothing only warns, and the log is searched for it.
read_sdc $::env(HANDOFF_SDC)
set clocks [llength [all_clocks]]
set cells  [llength [get_cells *]]
puts "readback [file tail $::env(HANDOFF_SDC)]: $cells cells, $clocks clocks"
if {$clocks != 2 || $cells == 0} {
  puts "ERROR: the netlist and SDC read back with $cells cells and $clocks clocks"
  exit 1
}

# The block is routed, so its clocks must be propagated in every mode.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    puts "ERROR: $::env(HANDOFF_SDC) leaves clock [get_name $clock] ideal"
    exit 1
  }
}

# ============================================================================
# Parasitics and slack
# ============================================================================

# Every driver whose net has a load must be annotated. The SPEF leaves out
# nets without a load: unread inputs, the tree's dummy loads and any clock
# buffer that drives nothing.
proc worst_slack {corner delay} {
  set slack ""
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return [format %.1f $slack]
}

proc loads {name} {
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  return [expr {$count + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

set failed 0
dict for {corner spef} $::env(HANDOFF_SPEFS) {
  read_spef -corner $corner $spef
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    puts "ERROR: no annotation count for $spef"
    exit 1
  }
  set loaded {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[loads $name] > 0} { lappend loaded $name }
  }
  set setup [worst_slack $corner max]
  set hold  [worst_slack $corner min]
  puts "readback [file tail $spef]: [llength $loaded] loaded drivers unannotated ($unannotated without a load),\
    worst setup $setup ps, hold $hold ps at $corner"
  if {[llength $loaded] > 0} {
    puts "ERROR: $spef leaves [llength $loaded] loaded drivers unannotated: [lrange $loaded 0 9]"
    set failed 1
  }
}
exit $failed
