# ============================================================================
# eco_extract.tcl : extraction and corner figures of the routed block
# ============================================================================

set ::eco_root [file dirname [file dirname [file normalize [info script]]]]

# The flow reads SS and FF only, so the typical corner is added here, from
# the same Liberty files at TT.
set ::env(CORNERS)           "slow typical fast"
set ::env(TYPICAL_LIB_FILES) [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)]

# figures of this session, under the flow SDC
set ::eco_timing {
  setup_slow   slow    max
  hold_typical typical min
  hold_fast    fast    min
}
set ::eco_limits {
  slew_slow    slow max_slew
  slew_fast    fast max_slew
  cap_slow     slow max_capacitance
  cap_fast     fast max_capacitance
}

# ============================================================================
# Extraction
# ============================================================================

# The platform has one set of extraction rules. Each corner reads the SPEF
# by name, so that the fast corner's hold is not timed with the slow one's
# annotation.
proc eco_extract {spef} {
  if {![info exists ::eco_process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_process_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# ============================================================================
# Figures of this session
# ============================================================================

# Worst slack in ps over every path group at one corner.
proc eco_worst_slack {corner min_max} {
  set worst ""
  foreach end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui $worst]]
}

# Count and worst slack of one limit, from the violator list.
proc eco_limit_misses {corner check} {
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  sta::redirect_string_begin
  report_check_types -$check -violators {*}$scope -digits 1
  set text [sta::redirect_string_end]
  set count 0
  set worst 0.0
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
      incr count
      set worst [expr {min($worst, $slack)}]
    }
  }
  return [list $count $worst]
}

# cfg_clk's mean register arrival less core_clk's at the slow corner, in ps,
# as make check-port-clock measures it (sign-off's clock arrival helper).
set ::eco_balance_limit 15.0
proc eco_balance {} {
  if {[info commands ::mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  return [format %.1f [expr {[mean_clock_arrival cfg_clk slow] - [mean_clock_arrival core_clk slow]}]]
}

proc eco_figures {tag} {
  set figures [dict create]
  set balance [eco_balance]
  dict set figures balance $balance
  puts [format "eco %-7s %-13s cfg_clk %s ps from core_clk at SS" $tag balance $balance]
  foreach {key corner min_max} $::eco_timing {
    set slack [eco_worst_slack $corner $min_max]
    dict set figures $key $slack
    puts [format "eco %-7s %-13s worst slack %s ps" $tag $key $slack]
  }
  foreach {key corner check} $::eco_limits {
    lassign [eco_limit_misses $corner $check] count worst
    dict set figures $key $count
    puts [format "eco %-7s %-13s %d misses, worst %s" $tag $key $count $worst]
  }
  return $figures
}

proc eco_has_miss {figures} {
  if {abs([dict get $figures balance]) > $::eco_balance_limit} {
    return 1
  }
  foreach {key corner min_max} $::eco_timing {
    set slack [dict get $figures $key]
    if {$slack ne "none" && $slack < 0} {
      return 1
    }
  }
  foreach {key corner check} $::eco_limits {
    if {[dict get $figures $key] > 0} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Sign-off figures
# ============================================================================

# Sign-off times each mode at each corner in a session of its own, with
# that corner's Liberty alone, the extracted parasitics and the mode's SDC.
# With several corners loaded, at_mean_arrival picks one reference register
# for all of them. Timed in one session under the flow SDC, release 1.0's
# final database read hold +0.3 ps at FF and setup 20.6 ps at SS, where
# sign-off read +1.08 and 21.26 ps. These figures are taken as sign-off
# takes them, in child sessions that run beside one another.
set ::eco_modes {
  func  flow/constraints/iseran_fec.func.sdc
  shift flow/constraints/iseran_fec.shift.sdc
}
set ::eco_corners {
  SS SLOW_LIB_FILES
  TT TYPICAL_LIB_FILES
  FF FAST_LIB_FILES
}

# OpenSTA passes no rising edge through an ICG whose enable or test enable
# is held at 1, so shift mode would leave every gated register untimed.
# Sign-off drops that condition from the falling-only arc in its own copy
# of the Liberty, and these copies do the same.
proc eco_timer_libs {lib_files} {
  set folder $::env(OBJECTS_DIR)/eco_liberty
  file mkdir $folder
  set libs {}
  foreach lib $lib_files {
    if {[file extension $lib] eq ".lib"} {
      set in [open $lib]
      set text [read $in]
      close $in
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        set lib $folder/[file tail $lib]
        set out [open $lib w]
        puts -nonewline $out $text
        close $out
      }
    }
    lappend libs $lib
  }
  return $libs
}

# Cells of a hold path: the launching register and every cell behind it up
# to the endpoint, by their database names.
proc eco_path_cells {end} {
  set names {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    # The path runs back through the clock tree, whose cells stay as built.
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    lappend names [[$iterm getInst] getName]
  }
  return $names
}

# One mode at one corner, run in a child session. Each figure goes to a
# line of the figures file, which ends with "end" once every one is there.
proc eco_mode_session {corner mode odb spef libs figures report hold_margin} {
  puts "eco: mode $mode at $corner, [file tail $odb] with [file tail $spef]"
  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb
  read_spef $spef

  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  cd $::eco_root
  uplevel #0 [list source [dict get $::eco_modes $mode]]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set lines {}
  foreach {side key} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    # no timed path leaves the slack at the timer's infinity
    if {$worst > 1.0} {
      lappend lines "$key none"
    } else {
      lappend lines "$key [format %.2f [sta::time_sta_ui $worst]]"
    }
  }
  lappend lines "slew [lindex [eco_limit_misses {} max_slew] 0]"
  lappend lines "cap [lindex [eco_limit_misses {} max_capacitance] 0]"
  if {$corner eq "SS" && $mode eq "func"} {
    lappend lines "balance [format %.2f [expr {[mean_clock_arrival cfg_clk] - [mean_clock_arrival core_clk]}]]"
  }
  if {$hold_margin ne ""} {
    foreach end [find_timing_paths -path_delay min -slack_max $hold_margin \
                   -group_path_count 100000 -endpoint_path_count 1] {
      lappend lines [list path [format %.2f [sta::time_sta_ui [$end slack]]] [get_full_name [$end pin]] [eco_path_cells $end]]
    }
  }
  lappend lines end
  set out [open $figures w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]

  report_checks -path_delay max -group_path_count 5 -digits 2 > $report
  report_checks -path_delay min -group_path_count 5 -digits 2 >> $report
  report_check_types -max_slew -max_capacitance -violators -digits 2 >> $report
}

# Every mode at every corner on one database, as many sessions at once as
# NUM_CORES allows, up to six. Returns the figures by mode and corner; the
# hold paths under hold_margin, if one is given, are left in ::eco_paths.
# A session that fails or leaves a figure out stops the script.
proc eco_signoff_figures {tag odb spef {hold_margin ""}} {
  set jobs [expr {max(1, min(6, $::env(NUM_CORES)))}]
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set folder $::env(OBJECTS_DIR)/eco_figures
  file mkdir $folder
  foreach {mode sdc} $::eco_modes {
    if {![file exists [file join $::eco_root $sdc]]} {
      utl::error FLW 965 "eco $tag: no SDC for mode $mode, $sdc"
    }
  }

  set sessions {}
  foreach {corner lib_variable} $::eco_corners {
    set libs [eco_timer_libs $::env($lib_variable)]
    foreach {mode sdc} $::eco_modes {
      set stem 5_4_eco_${tag}_${mode}_$corner
      set figures $folder/$stem.txt
      file delete -force $figures
      set script $folder/$stem.tcl
      set out [open $script w]
      puts $out [list source [file join $::eco_root flow eco_extract.tcl]]
      puts $out [list eco_mode_session $corner $mode $odb $spef $libs $figures $::env(REPORTS_DIR)/$stem.rpt $hold_margin]
      close $out
      lappend sessions [list $mode $corner $script $figures $::env(LOG_DIR)/$stem.log]
    }
  }

  # first in, first waited for; the sessions take about as long as each other
  set failed {}
  set crashed {}
  set running {}
  set queue $sessions
  while {[llength $queue] || [llength $running]} {
    if {[llength $queue] && [llength $running] < $jobs} {
      lassign [lindex $queue 0] mode corner script figures log
      set queue [lrange $queue 1 end]
      # The channel only waits for the session: its output goes to the log.
      set channel [open |[list $openroad -no_init -no_splash -threads 1 -exit $script >& $log] w]
      lappend running [list $channel "$mode $corner" $log]
      continue
    }
    lassign [lindex $running 0] channel label log
    set running [lrange $running 1 end]
    if {[catch {close $channel}]} {
      lappend failed "$label stopped (see $log)"
      dict set crashed $label 1
    }
  }

  set result [dict create]
  set ::eco_paths {}
  foreach session $sessions {
    lassign $session mode corner script figures log
    if {[dict exists $crashed "$mode $corner"]} {
      continue
    }
    set values [dict create]
    if {[file exists $figures]} {
      set in [open $figures]
      foreach line [split [string trim [read $in]] \n] {
        if {[lindex $line 0] eq "path"} {
          lappend ::eco_paths [lrange $line 1 end]
        } else {
          dict set values [lindex $line 0] [lindex $line 1]
        }
      }
      close $in
    }
    if {![dict exists $values end]} {
      lappend failed "$mode $corner: $figures is missing or cut short (see $log)"
      continue
    }
    set needed [list setup hold slew cap]
    if {$corner eq "SS" && $mode eq "func"} {
      lappend needed balance
    }
    set missing 0
    foreach key $needed {
      if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
        lappend failed "$mode $corner: no $key figure in $figures (see $log)"
        incr missing
      }
    }
    if {$missing} {
      continue
    }
    if {[dict exists $values balance]} {
      dict set result balance [dict get $values balance]
    }
    dict set result setup_${mode}_$corner [dict get $values setup]
    dict set result hold_${mode}_$corner  [dict get $values hold]
    foreach key {slew cap} {
      set count [dict get $values $key]
      if {[dict exists $result ${key}_$corner]} {
        set count [expr {max($count, [dict get $result ${key}_$corner])}]
      }
      dict set result ${key}_$corner $count
    }
  }
  if {[llength $failed]} {
    utl::error FLW 963 "eco $tag: the sign-off figures could not be taken: [join $failed {; }]"
  }

  # figures in a fixed order: balance, then by mode and corner
  set ordered [dict create balance [dict get $result balance]]
  foreach {mode sdc} $::eco_modes {
    foreach {corner lib_variable} $::eco_corners {
      dict set ordered setup_${mode}_$corner [dict get $result setup_${mode}_$corner]
      dict set ordered hold_${mode}_$corner  [dict get $result hold_${mode}_$corner]
    }
  }
  foreach key {slew cap} {
    foreach {corner lib_variable} $::eco_corners {
      dict set ordered ${key}_$corner [dict get $result ${key}_$corner]
    }
  }
  eco_print_figures $tag $ordered
  return $ordered
}

proc eco_print_figures {tag figures} {
  dict for {key value} $figures {
    puts [format "eco %-7s %-15s %s" $tag $key $value]
  }
}

proc eco_signoff_miss {figures} {
  dict for {key value} $figures {
    switch -glob -- $key {
      balance {
        if {abs($value) > $::eco_balance_limit} {
          return 1
        }
      }
      setup_* - hold_* {
        if {$value < 0} {
          return 1
        }
      }
      default {
        if {$value > 0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Worst of the figures whose key starts with the prefix.
proc eco_worst {figures prefix} {
  set worst 1e9
  dict for {key value} $figures {
    if {[string match ${prefix}_* $key]} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}
