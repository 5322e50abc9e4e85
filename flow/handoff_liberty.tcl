# ============================================================================
# handoff_liberty.tcl : timing model of the block in one mode and corner
# ============================================================================

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set tags   {ss SS ff FF tt TT}
set sdcs   [dict create func $::env(HANDOFF_FUNC_SDC) shift $::env(HANDOFF_SHIFT_SDC)]
if {![dict exists $tags $corner] || ![dict exists $sdcs $mode]} {
  puts "ERROR: unknown corner '$corner' or mode '$mode', expected one of [dict keys $tags] and [dict keys $sdcs]"
  exit 1
}
set tag      [dict get $tags $corner]
set mode_sdc [dict get $sdcs $mode]

# The functional views keep the names of release 1.0.
set stem [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set model_name iseran_fec_$stem

foreach input [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $mode_sdc] {
  if {![file isfile $input] || [file size $input] == 0} {
    puts "ERROR: missing input $input"
    exit 1
  }
}

# ============================================================================
# Libraries of this corner alone
# ============================================================================

# With a second corner loaded, write_timing_model gives every view the slow
# clock-to-output, which would hide hold misses at the top level.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# In shift mode the sequential cells come from the copies without the clock
# gate condition (handoff.mk), or the clock would stop at every gate.
set sequential $libraries
if {$mode eq "shift"} {
  set sequential $::env(HANDOFF_SEQ_DIR)
}
set sequential_libraries [glob -nocomplain $sequential/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${tag}_nldm_2\[12\]*.lib*]
if {[llength $sequential_libraries] != 3} {
  puts "ERROR: [llength $sequential_libraries] sequential libraries at $tag in $sequential, expected 3"
  exit 1
}
set combinational_libraries [glob $libraries/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_${tag}_nldm_2\[12\]*.lib*]
foreach library [lsort [concat $combinational_libraries $sequential_libraries]] {
  read_liberty $library
}
read_liberty $libraries/fakeram7_64x256.lib

read_db $::env(HANDOFF_ODB)

# ============================================================================
# Model constraints
# ============================================================================

# The mode's SDC is copied with its sourced files inlined and every
# set_driving_cell left out. write_timing_model would otherwise add the
# driver's delay at the clock pin to every arc, and hold at the top level
# would look better than in flat timing.
proc inline_sdc {path} {
  set text ""
  set command ""
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*source\s+(flow/constraints/\S+)\s*$} $command -> sourced]} {
      append text "# from $sourced\n" [inline_sdc $sourced]
    } elseif {![regexp {^\s*set_driving_cell\M} $command]} {
      append text $command
    }
    set command ""
  }
  close $handle
  return $text
}

set model_sdc $::env(HANDOFF_WORK)/iseran_fec.model_$stem.sdc
set model_text [inline_sdc $mode_sdc]
set handle [open $model_sdc w]
puts -nonewline $handle $model_text
close $handle

# ============================================================================
# Port timing of the flat block
# ============================================================================

# write_timing_model sets the SDC's derates aside while it writes, so its
# arcs are nominal. Each port is timed here first, in the flat block with the
# mode's clocks, case analysis, output load and derates, and every input at
# zero delay on the ideal core_clk. The SDC's budgets and exceptions are left
# out, because an input delay on a reference pin would bring that register's
# derated latency and common-path credit into the figure, and OpenSTA cannot
# unset it again before the model is written. The cfg_clk edges meet core_clk
# edges, so each input sees one setup and one hold relation to both clocks.
set derates [expr {[info exists ::env(HANDOFF_DERATES)] ? $::env(HANDOFF_DERATES) : "sdc"}]
if {$derates ni {sdc none}} {
  puts "ERROR: HANDOFF_DERATES '$derates', expected sdc or none"
  exit 1
}

set timing_commands {}
set output_load ""
set command ""
foreach line [split $model_text \n] {
  append command $line \n
  if {![info complete $command]} continue
  set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$word in {create_clock set_case_analysis set_timing_derate}
      || [regexp {^\s*set\s+\w+\s+[-0-9.]+\s*$} $command]} {
    append timing_commands $command
  }
  if {[regexp {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $command -> load]} {
    set output_load $load
  }
  set command ""
}
if {$output_load eq "" || ![regexp -line {^\s*set_timing_derate\M} $timing_commands]} {
  puts "ERROR: $model_sdc has no set_load on all outputs or no set_timing_derate"
  exit 1
}
namespace eval ::port_timing $timing_commands
set_load $output_load [all_outputs]
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

# Slack of each input by its edge
proc input_timing {inputs} {
  set figures {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach rf {rise fall} {
        set slack [get_property $port slack_${side}_$rf]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          dict set figures $name $side $rf $slack
        }
      }
    }
  }
  return $figures
}

# Arrival at each output by its edge, in ps from the edge of the clock that
# launches it. A path from an input has no clock pin in its tag, where
# common-path credit would start, and one from a register has. Paths from
# inputs are kept under the key input, those from registers under their clock.
proc output_timing {launch} {
  # The path iterator reads arrivals as they stand, so the search runs first.
  sta::worst_slack_cmd max
  set figures {}
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) \^ .* crpr_pin (\S+)} [$path tag] -> clock crpr_pin]} continue
          set key [expr {$crpr_pin eq "null" ? "input" : $clock}]
          if {($launch eq "input") != ($key eq "input")} {
            if {$launch eq "register"} {
              puts "ERROR: a path reaches $name from no register without input delays: [$path tag]"
              exit 1
            }
            continue
          }
          set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
          if {[dict exists $figures $name $key $side $rf]} {
            set time [tcl::mathfunc::$side $time [dict get $figures $name $key $side $rf]]
          }
          dict set figures $name $key $side $rf $time
        }
        $paths finish
      }
    }
  }
  return $figures
}

# Inputs first, at zero delay, then outputs with the inputs unset
proc port_timing {inputs} {
  set_input_delay 0 -clock core_clk $inputs
  set figures [dict create input [input_timing $inputs] combinational [output_timing input]]
  unset_input_delay -clock core_clk $inputs
  dict set figures output [output_timing register]
  return $figures
}

read_spef $::env(HANDOFF_SPEF)
set derated [port_timing $inputs]
unset_timing_derate
set nominal [port_timing $inputs]
if {$derates eq "none"} {
  set derated $nominal
}

# The model is written from the SDC alone.
unset_propagated_clock [all_clocks]

# The port budgets refer to the mean arrival of the built tree, so the
# parasitics are in place before the SDC is read. A load set by the SDC is
# timed only once the SPEF is read again.
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $::env(HANDOFF_SPEF)

if {[llength [get_clocks -quiet *]] != 2} {
  puts "ERROR: $model_sdc defines [llength [get_clocks -quiet *]] clocks, expected core_clk and cfg_clk"
  exit 1
}

# ============================================================================
# Timing model
# ============================================================================

set raw $::env(HANDOFF_WORK)/$model_name.raw.lib
write_timing_model -library_name $model_name -cell_name iseran_fec $raw

set handle [open $raw]
set text [read $handle]
close $handle

# The writer lists the supplies as plain inputs and ends the area without a
# semicolon. Both are put right so that the top reads supply pins.
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set role  [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append maps "  voltage_map ($name, $level);\n"
  set plain "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \\S+;\\s*\\}"
  set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $role;\n    }"
  if {![regsub $plain $text $supply text]} {
    puts "ERROR: supply $name is missing from the model"
    exit 1
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text
regsub {(\n\s*area\s*:\s*[0-9.]+)\s*\n} $text "\\1 ;\n" text

set pins [regexp -all {\n\s*pin\s*\(} $text]
set arcs [regexp -all {\n\s*timing\s*\(} $text]
if {$pins == 0 || $arcs == 0} {
  puts "ERROR: $raw has no pins or no timing arcs"
  exit 1
}

# ============================================================================
# Late and early views
# ============================================================================

# Both views take the block's own derated timing of each arc. A setup or
# hold arc moves by the slack that the derates take from its input's edge.
# A clock-to-output table is moved so that it reads, at the SDC's output
# load, the derated latest arrival (late view) or earliest arrival (early
# view) of its output's edge from that clock. The timer adds the output
# pin's own capacitance, which the writer sets to the port wire inside the
# block, to the load, so the table is read at their sum. This also takes in
# the resistance of that wire, which the writer's tables leave out. The
# writer puts the latest path of each output into the one table it has, so
# without the early view the top level would see hold only on the slowest
# path of every output. The clock-tree-path arcs keep the nominal insertion
# that the top level balances its clock against.
proc interpolate {axis values load} {
  set last [expr {[llength $axis] - 1}]
  set upper 1
  while {$upper < $last && [lindex $axis $upper] < $load} {
    incr upper
  }
  set x0 [lindex $axis [expr {$upper - 1}]]
  set x1 [lindex $axis $upper]
  set y0 [lindex $values [expr {$upper - 1}]]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc shift_values {values shift} {
  return [join [lmap value $values { format %.5f [expr {$value + $shift}] }] ,]
}

# The writer's format: a pin group, its timing groups, and in each a table
# group per line with its index and its values on one line each.
set late_text ""
set early_text ""
set pin ""
set clock ""
set type ""
set table ""
set axis {}
set failures {}
set pin_capacitance ""
set untouched {}
set moved [dict create check 0 late 0 early 0]
set ranges [dict create]
foreach line [split $text \n] {
  set late_line $line
  set early_line $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set type ""
  }
  regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_capacitance
  regexp {^\s*related_pin : "([^"]+)";} $line -> clock
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*(\w+)\((template_\d+|scalar)\)} $line -> table
  if {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
    set axis [split [string map {" " ""} $index] ,]
  }
  if {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set values [split $values ,]
    set rf ""
    regexp {^(rise|fall)_constraint$} $table -> rf
    regexp {^cell_(rise|fall)$} $table -> rf
    if {$type in {setup_rising hold_rising} && $rf ne ""} {
      set side [expr {$type eq "setup_rising" ? "max" : "min"}]
      if {![dict exists $derated input $pin $side $rf] || ![dict exists $nominal input $pin $side $rf]} {
        lappend failures "$pin $type $rf"
      } else {
        set shift [expr {[dict get $nominal input $pin $side $rf] - [dict get $derated input $pin $side $rf]}]
        set late_line $head[shift_values $values $shift]$tail
        set early_line $late_line
        dict incr moved check
        dict lappend ranges $type $shift
      }
    } elseif {$type eq "rising_edge" && [string match cell_* $table]} {
      if {![dict exists $derated output $pin $clock max $rf] || ![dict exists $derated output $pin $clock min $rf]
          || ![dict exists $nominal output $pin $clock max $rf] || ![dict exists $nominal output $pin $clock min $rf]} {
        lappend failures "$pin $clock $table"
      } else {
        # Release 1.1 took the writer's table for the late view and moved
        # the early one by the nominal earliest less the nominal latest.
        if {$derates eq "none"} {
          set late_shift 0.0
          set early_shift [expr {[dict get $nominal output $pin $clock min $rf] - [dict get $nominal output $pin $clock max $rf]}]
        } else {
          set reading [interpolate $axis $values [expr {$output_load + $pin_capacitance}]]
          set late_shift [expr {[dict get $derated output $pin $clock max $rf] - $reading}]
          set early_shift [expr {[dict get $derated output $pin $clock min $rf] - $reading}]
        }
        set late_line $head[shift_values $values $late_shift]$tail
        set early_line $head[shift_values $values $early_shift]$tail
        dict incr moved late
        dict incr moved early
        dict lappend ranges late $late_shift
        dict lappend ranges early $early_shift
      }
    } elseif {$type eq "combinational" && [string match cell_* $table]} {
      # Each output has one latest and one earliest figure from every input,
      # which bounds each of its arcs.
      if {![dict exists $derated combinational $pin input max $rf] || ![dict exists $derated combinational $pin input min $rf]} {
        lappend failures "$pin combinational $table"
      } else {
        set reading [interpolate $axis $values [expr {$output_load + $pin_capacitance}]]
        set late_shift [expr {$derates eq "none" ? 0.0 : [dict get $derated combinational $pin input max $rf] - $reading}]
        set early_shift [expr {[dict get $derated combinational $pin input min $rf] - $reading}]
        set late_line $head[shift_values $values $late_shift]$tail
        set early_line $head[shift_values $values $early_shift]$tail
        dict lappend ranges combinational $late_shift
        dict lappend ranges combinational_early $early_shift
      }
    } elseif {$type ni {min_clock_tree_path max_clock_tree_path} && ![string match *_transition $table]} {
      dict incr untouched "$type $table"
    }
  }
  append late_text $late_line \n
  append early_text $early_line \n
}
if {[llength $failures] > 0} {
  puts "ERROR: [llength $failures] arcs have no timing figure of the flat block, first [lrange $failures 0 4]"
  exit 1
}
if {[dict get $moved check] == 0 || [dict get $moved late] == 0} {
  puts "ERROR: no setup, hold or clock-to-output table of $raw was moved"
  exit 1
}
regsub "^library \\($model_name\\)" $early_text "library (${model_name}_early)" early_text

set library $::env(HANDOFF_DIR)/$model_name.lib
set early $::env(HANDOFF_DIR)/${model_name}_early.lib
foreach {path content} [list $library $late_text $early $early_text] {
  set handle [open $path w]
  puts -nonewline $handle [string range $content 0 end-1]
  close $handle
}

# Summary
proc span {shifts} {
  set sorted [lsort -real $shifts]
  return [format "%+.1f to %+.1f ps" [lindex $sorted 0] [lindex $sorted end]]
}
set view [expr {$derates eq "sdc" ? "the SDC's derates" : "no derates"}]
puts [format "%s.lib: %d bytes, %d pins, %d timing groups, with %s" $model_name [file size $library] $pins $arcs $view]
foreach type {setup_rising hold_rising} {
  if {[dict exists $ranges $type]} {
    puts [format "  %-22s %5d tables moved %s" $type [llength [dict get $ranges $type]] [span [dict get $ranges $type]]]
  }
}
puts [format "  %-22s %5d tables moved %s" "clock to output" [dict get $moved late] [span [dict get $ranges late]]]
if {[dict exists $ranges combinational]} {
  puts [format "  %-22s %5d tables moved %s" combinational [llength [dict get $ranges combinational]] [span [dict get $ranges combinational]]]
}
puts [format "%s_early.lib: %d bytes, clock-to-output tables moved %s" $model_name [file size $early] [span [dict get $ranges early]]]
if {[dict exists $ranges combinational_early]} {
  puts [format "  %-22s %5d tables moved %s" combinational [llength [dict get $ranges combinational_early]] [span [dict get $ranges combinational_early]]]
}
dict for {kind count} $untouched {
  puts [format "  %-22s %5d tables left at the writer's nominal figure" $kind $count]
}
