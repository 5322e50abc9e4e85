# ============================================================================
# report_timing.tcl : placed timing in functional mode, by unit
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach library [lsort [glob $libraries/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $libraries/fakeram7_64x256.lib
}
read_db $::env(CHECK_ODB)
read_sdc flow/constraints/iseran_fec.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Summary
# ============================================================================

puts "\n== Functional mode, placement parasitics, ideal clocks"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "cells [llength [get_cells *]]"
report_design_area

# ============================================================================
# Worst paths by unit
# ============================================================================

# A unit is the instance path down to the second level (u_rx_path.u_tracker),
# or the port for paths that begin or end outside.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return "port [regsub {\[[0-9]+\]$} $name {}]"
  }
  set parts [split [get_full_name [get_cells -of_objects $pin]] .]
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

# Paths within 5% of the period are listed, failing or not.
set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
  -slack_max 50 -sort_by_slack -corner slow]
set pairs {}
foreach path_end $ends {
  set start [unit_of [get_property $path_end startpoint]]
  set end   [unit_of [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set key   [list $start $end]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list $slack 0 [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  dict set pairs $key [lreplace [dict get $pairs $key] 1 1 [expr {[lindex [dict get $pairs $key] 1] + 1}]]
}

puts "\n== Setup endpoints under 50 ps of slack by unit pair, slow corner: [llength $ends]"
puts [format "%-9s %9s  %-34s %-34s %s" slack_ps endpoints start_unit end_unit "worst path"]
set rows {}
dict for {key value} $pairs {
  lappend rows [concat $key $value]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row start end slack count from to
  puts [format "%9.1f %9d  %-34s %-34s %s -> %s" $slack $count $start $end $from $to]
}

puts "\n== Worst setup paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1
puts "\n== Worst hold paths, fast corner"
report_checks -path_delay min -corner fast -group_path_count 3 -sort_by_slack -digits 1
