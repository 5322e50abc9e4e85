# ============================================================================
# check_constraints.tcl : one SDC against the placed database
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# In OpenSTA a clock gate held open by case analysis passes no rising edge,
# because the condition on its falling arc disables the default arc, and its
# flops in shift mode would read as unconstrained. The condition is dropped
# in run-time copies of the flop libraries, as sign-off does.
foreach library [lsort [glob $libraries/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]] {
  if {[string match *_SEQ_* $library]} {
    set stream [open $library]
    set text   [read $stream]
    close $stream
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set library $::env(CHECK_DIR)/[file tail $library]
    set stream [open $library w]
    puts -nonewline $stream $text
    close $stream
  }
  read_liberty $library
}
read_liberty $libraries/fakeram7_64x256.lib
read_db $::env(CHECK_ODB)

# Warnings of names that match nothing are caught in this log by the Makefile.
puts "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# Reset ports have no input delay on purpose (a set_max_delay bounds them),
# so only the other kinds of missing constraint are asked for.
with_output_to_variable findings {
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $findings] ne ""} {
  puts $findings
  puts "FAIL constraints: check_setup findings with $::env(CHECK_SDC)"
  exit 1
}

# Unconstrained endpoints go to a list. The flow's SDC must time them all.
# A mode may leave some untimed if the other mode times them.
with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints
}
# check_setup also lists endpoints that only a set_max_delay from a bounded
# port reaches. Those have a finite slack and count as constrained.
set endpoints {}
foreach line [split $findings "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set bounded 0
  foreach path_end [find_timing_paths -to $pin -path_delay max] {
    if {abs([get_property $path_end slack]) < 1e20} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend endpoints $name
  }
}
set stream [open $::env(CHECK_LIST) w]
puts -nonewline $stream [join [lsort $endpoints] "\n"]
close $stream
if {$::env(CHECK_MODE) eq "flow" && [llength $endpoints]} {
  puts "FAIL constraints: $::env(CHECK_SDC) leaves [llength $endpoints] endpoints unconstrained, [lindex $endpoints 0] first"
  exit 1
}
puts "PASS constraints: $::env(CHECK_SDC), [llength $endpoints] endpoints left to other modes"
