# ============================================================================
# clock_crossings.tcl : core_clk and cfg_clk crossings timed apart
# ============================================================================
# Run in openroad with CROSS_ODB, CROSS_SPEF, CROSS_MODE, CROSS_CORNER,
# CROSS_OUT and CROSS_SEQ_DIR. CROSS_EXTRA_SDC, if set, is read after the
# mode's SDC.

proc cannot_run {message} {
  puts "clock_crossings ERROR: cannot run, $message"
  exit 2
}

foreach name {CROSS_ODB CROSS_SPEF CROSS_MODE CROSS_CORNER CROSS_OUT CROSS_SEQ_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    cannot_run "$name is not set"
  }
}
set mode   $::env(CROSS_MODE)
set corner $::env(CROSS_CORNER)
set sdcs   [dict create func flow/constraints/iseran_fec.func.sdc shift flow/constraints/iseran_fec.shift.sdc]
if {![dict exists $sdcs $mode] || $corner ni {SS TT FF}} {
  cannot_run "unknown mode '$mode' or corner '$corner'"
}
foreach file [list $::env(CROSS_ODB) $::env(CROSS_SPEF) [dict get $sdcs $mode]] {
  if {![file isfile $file] || [file size $file] == 0} {
    cannot_run "$file is missing or empty"
  }
}

# ============================================================================
# Libraries of one corner
# ============================================================================

# In shift mode the sequential cells come from the copies without the clock
# gate's arc condition, as the hand-off reads them.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sequential [expr {$mode eq "shift" ? $::env(CROSS_SEQ_DIR) : $libraries}]
set sequential_libraries [glob -nocomplain $sequential/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${corner}_nldm_2\[12\]*.lib*]
if {[llength $sequential_libraries] != 3} {
  cannot_run "[llength $sequential_libraries] sequential libraries at $corner in $sequential, expected 3"
}
foreach library [lsort [concat [glob $libraries/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_2\[12\]*.lib*] $sequential_libraries]] {
  read_liberty $library
}
read_liberty $libraries/fakeram7_64x256.lib

# ============================================================================
# Block as sign-off times it
# ============================================================================

read_db $::env(CROSS_ODB)
read_spef $::env(CROSS_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [dict get $sdcs $mode]
if {[info exists ::env(CROSS_EXTRA_SDC)] && $::env(CROSS_EXTRA_SDC) ne ""} {
  source $::env(CROSS_EXTRA_SDC)
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
foreach clock {core_clk cfg_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    cannot_run "mode $mode defines no clock $clock"
  }
}

# ============================================================================
# Worst path of each direction
# ============================================================================

# Every path from one clock's registers to the other's, ports aside, by its
# worst endpoint. A direction without a timed path is written as none.
set out [open $::env(CROSS_OUT) w]
set misses 0
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts $out [join [list $mode $corner $launch $capture $check none 0 - -] \t]
      continue
    }
    set worst [lindex $ends 0]
    set slack [sta::time_sta_ui [$worst slack]]
    set start [get_full_name [get_property $worst startpoint]]
    set end   [get_full_name [$worst pin]]
    puts $out [join [list $mode $corner $launch $capture $check [format %.2f $slack] [llength $ends] $start $end] \t]
    puts [format "crossing %-5s %s %-8s to %-8s %-5s %8.2f ps over %d endpoints, %s to %s" \
            $mode $corner $launch $capture $check $slack [llength $ends] $start $end]
    if {$slack < 0} {
      incr misses
    }
  }
}
close $out

if {$misses} {
  puts "clock_crossings FAIL: $misses crossing figures below zero in mode $mode at $corner"
  exit 1
}
puts "clock_crossings PASS: mode $mode at $corner"
