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
set handle [open $model_sdc w]
puts -nonewline $handle [inline_sdc $mode_sdc]
close $handle

# The port budgets refer to the mean arrival of the built tree, so the
# parasitics are in place before the SDC is read. A load set by the SDC is
# timed only once the SPEF is read again.
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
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

set library $::env(HANDOFF_DIR)/$model_name.lib
set handle [open $library w]
puts -nonewline $handle $text
close $handle

set pins [regexp -all {\n\s*pin\s*\(} $text]
set arcs [regexp -all {\n\s*timing\s*\(} $text]
puts "$model_name.lib: [file size $library] bytes, $pins pins, $arcs timing groups"
if {$pins == 0 || $arcs == 0} {
  puts "ERROR: $library has no pins or no timing arcs"
  exit 1
}

# ============================================================================
# Early view
# ============================================================================

# write_timing_model gives each output the latest clock-to-output of all its
# paths, for hold as for setup, which hides hold at the top level. The early
# view shifts each output's clock-to-output tables by its earliest arrival
# less its latest, both without derates as in the model. The top level reads
# it as the corner's -min library.
unset_timing_derate
set shifts {}
foreach {rf table} {rise cell_rise fall cell_fall} {
  foreach side {min max} {
    set paths [find_timing_paths -${rf}_to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set port    [get_full_name [get_property $path endpoint]]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set key     [list $port $table $side]
      if {![dict exists $shifts $key]
          || ($side eq "min" && $arrival < [dict get $shifts $key])
          || ($side eq "max" && $arrival > [dict get $shifts $key])} {
        dict set shifts $key $arrival
      }
    }
  }
}

# The writer's format: a pin group, its timing groups, and in each a table
# group per line with its values on one line.
set early_text ""
set pin ""
set table ""
set rising 0
set shifted 0
set largest 0.0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set rising 0
  }
  if {[regexp {^\s*timing_type : rising_edge;} $line]} {
    set rising 1
  }
  regexp {^\s*(\w+)\(template_\d+\)} $line -> table
  set early_key [list $pin $table min]
  set late_key  [list $pin $table max]
  if {$rising && [dict exists $shifts $early_key] && [dict exists $shifts $late_key]
      && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set shift [expr {[dict get $shifts $early_key] - [dict get $shifts $late_key]}]
    set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }] ,]$tail
    set largest [expr {max($largest, -$shift)}]
    incr shifted
  }
  append early_text $line \n
}
regsub "^library \\($model_name\\)" $early_text "library (${model_name}_early)" early_text

set early $::env(HANDOFF_DIR)/${model_name}_early.lib
set handle [open $early w]
puts -nonewline $handle [string range $early_text 0 end-1]
close $handle
puts [format "%s_early.lib: %d bytes, %d clock-to-output tables moved, up to %.1f ps earlier" \
  $model_name [file size $early] $shifted $largest]
if {$shifted == 0} {
  puts "ERROR: no clock-to-output table of $early was shifted"
  exit 1
}
