# ============================================================================
# hold_drift.tcl : hold slack of every endpoint near the margin at FF
# ============================================================================
# Run in openroad with DRIFT_ODB, DRIFT_SDC, DRIFT_OUT and DRIFT_PARASITICS
# ("placement LAYER" with the clock wires' layer, global_route, or a SPEF).

proc cannot_run {message} {
  puts "hold_drift ERROR: cannot run, $message"
  exit 2
}

foreach name {DRIFT_ODB DRIFT_SDC DRIFT_OUT DRIFT_PARASITICS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    cannot_run "$name is not set"
  }
}
foreach file [list $::env(DRIFT_ODB) $::env(DRIFT_SDC)] {
  if {![file exists $file]} {
    cannot_run "$file not found"
  }
}

# ============================================================================
# Fast corner
# ============================================================================

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library [lsort [glob $libraries/asap7sc7p5t_*_{LVT,SLVT}_FF_nldm_2*.lib*]] {
  read_liberty $library
}
foreach library [glob $libraries/asap7sc7p5t_*_{LVT,SLVT}_FF_nldm_FAKE.lib] {
  read_liberty $library
}
read_liberty $libraries/fakeram7_64x256.lib

if {[catch {read_db $::env(DRIFT_ODB)} message]} {
  cannot_run "the database does not read: $message"
}
read_sdc $::env(DRIFT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

# The flow's own estimates, as its repairs saw them
switch -- [lindex $::env(DRIFT_PARASITICS) 0] {
  placement {
    set_wire_rc -clock -layer [lindex $::env(DRIFT_PARASITICS) 1]
    estimate_parasitics -placement
  }
  global_route {
    if {![grt::have_routes]} {
      cannot_run "$::env(DRIFT_ODB) holds no global route"
    }
    # as the flow's global-route step estimates, clock wires scaled
    set ::env(RESULTS_DIR) [file dirname $::env(DRIFT_OUT)]
    source flow/clock_wire_rc.tcl
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $::env(DRIFT_PARASITICS)]} {
      cannot_run "$::env(DRIFT_PARASITICS) not found"
    }
    read_spef $::env(DRIFT_PARASITICS)
  }
}

# ============================================================================
# Endpoints
# ============================================================================

# Path ends are read out before any other timing query, which frees them.
set ends [find_timing_paths -path_delay min -slack_max 60 -group_path_count 500000 -endpoint_path_count 1]
if {![llength $ends]} {
  cannot_run "no hold endpoint within 60 ps"
}
set out [open $::env(DRIFT_OUT) w]
foreach end $ends {
  set points [get_property $end points]
  puts $out [join [list [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property [lindex $points 0] pin]] [format %.2f [expr {[$end slack] * 1e12}]]] "\t"]
}
close $out
puts "hold_drift: [llength $ends] endpoints written to $::env(DRIFT_OUT)"
