# ============================================================================
# clock_wire_rc.tcl : global-route estimate with the clock wires scaled
# ============================================================================

# Global route's estimate gives the clock nets the layer RC of an ordinary
# wire, while the tree's nets are routed with double spacing. On the
# rebuild of release 1.1 it put the clock pins 15.2 ps late at FF against
# the routed extraction (7.0 to 25.7 ps, standard deviation 2.6 ps). With
# every clock net's R and C scaled by 0.88, the error is within a few ps
# of zero on average (standard deviation about 2 ps), which is what the
# tree stage gets from M6's values. The estimate is written out, its
# clock nets scaled and read back.
set ::clock_wire_scale 0.88

proc clock_wire_estimate {folder} {
  set stem $folder/5_1_grt_estimate
  file delete {*}[glob -nocomplain $stem*.spef]
  ::clock_wire_grt_estimate -global_routing -spef_file $stem.spef

  set nets $folder/5_1_grt_clock_nets.txt
  set out [open $nets w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $out [$net getName]
      incr count
    }
  }
  close $out
  if {$count == 0} {
    utl::error FLW 970 "clock_wire_rc: no clock nets to scale"
  }

  # With several corners the estimate is written once for each, with the
  # corner's name added to the file name.
  set estimates {}
  foreach estimate [lsort [glob -nocomplain ${stem}_*.spef]] {
    lappend estimates [string range [file rootname $estimate] [string length ${stem}_] end] $estimate
  }
  if {![llength $estimates] && [file exists $stem.spef]} {
    set estimates [list "" $stem.spef]
  }
  if {![llength $estimates]} {
    utl::error FLW 973 "clock_wire_rc: the estimate wrote no SPEF at $stem"
  }

  foreach {corner estimate} $estimates {
    set scaled [file rootname $estimate]_clock_scaled.spef
    if {[catch {exec python3 $::clock_wire_script $estimate $scaled --nets $nets \
                  --cap $::clock_wire_scale --res $::clock_wire_scale} message]} {
      utl::error FLW 971 "clock_wire_rc: $message"
    }
    utl::info FLW 972 "$corner $message"
    if {$corner eq ""} {
      read_spef $scaled
    } else {
      read_spef -corner $corner $scaled
    }
    file delete $estimate $scaled
  }
}

set ::clock_wire_script [file join [file dirname [file normalize [info script]]] clock_wire_rc.py]

# The flow's global-route step calls estimate_parasitics before each repair
# and before its report, so the command itself is wrapped once.
if {[info commands ::clock_wire_grt_estimate] eq ""} {
  rename ::estimate_parasitics ::clock_wire_grt_estimate
  proc ::estimate_parasitics {args} {
    if {"-global_routing" in $args && "-spef_file" ni $args} {
      clock_wire_estimate $::env(RESULTS_DIR)
    } else {
      ::clock_wire_grt_estimate {*}$args
    }
  }
}
