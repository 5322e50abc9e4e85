# ============================================================================
# eco_metal_route.tcl : route the ECO's nets among held nets
# ============================================================================

set scratch $::env(ECO_METAL_SCRATCH)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $scratch/scratch.def

# ============================================================================
# Global route
# ============================================================================

# Every net but the touched ones is special here, so global route and
# detailed route see their wires as fixed shapes and route only the change.
# The router keeps the LEF's spacing to those shapes. Nets under a rule
# with more spacing are ringed with blockages in the scratch DEF, which
# hold the new wires at the rule's spacing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity by layer as in pre_global_route.tcl, whose clock RC needs the
# libraries that this session does not read
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-M7 0.15
global_route -verbose

# ============================================================================
# Detailed route
# ============================================================================

file delete -force $scratch/route_drc.rpt
utl::teeStringBegin
detailed_route -output_drc $scratch/route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
set text [utl::teeStringEnd]
write_def $scratch/routed.def

# ============================================================================
# Markers on the touched nets
# ============================================================================

set touched {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    lappend touched [$net getName]
  }
}

set counts [regexp -all -inline {Number of violations = (\d+)} $text]
if {![llength $counts]} {
  utl::error FLW 975 "eco_metal_route: no violation count in the detailed route log"
}
set violations [lindex $counts end]

# drt writes no report when it ends without a marker.
set on_touched 0
if {[file exists $scratch/route_drc.rpt]} {
  set report [open $scratch/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && $name in $touched} {
        incr on_touched
        puts "eco_metal_route: marker on $name: $line"
        break
      }
    }
  }
  close $report
} elseif {$violations != 0} {
  utl::error FLW 976 "eco_metal_route: $violations violations but no report $scratch/route_drc.rpt"
}

set summary [open $scratch/route.txt w]
puts $summary "touched_nets $touched"
puts $summary "violations $violations"
puts $summary "touched_markers $on_touched"
close $summary
puts "eco_metal_route: [llength $touched] nets routed, $violations violations, $on_touched on the touched nets"
if {$on_touched} {
  utl::error FLW 977 "eco_metal_route: $on_touched markers on the touched nets"
}
