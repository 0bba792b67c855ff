source flow/common.tcl

read_db $out/6_3_route.odb
read_libraries
set ::clock_tree_built 1
read_constraints
source flow/scan_enable.tcl
set_propagated_clock [all_clocks]
set_rc
set_layers
set_dont_use_cells
set_padding
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set block [ord::get_db_block]

# extracted parasitics of the routed wires, as in the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_4_eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_4_eco_before.spef
}
report_metrics 6_4_eco_before

# connections and masters before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# repair against the extracted wires; the routed cells stay where they are
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 5
repair_setup -setup_margin 5 -repair_tns 20 -max_passes 5
repair_timing -hold -hold_margin 5

set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] master location status
    if {$master eq [[$inst getMaster] getName]} {
      if {$status in {PLACED}} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
  }
  lappend moving $name
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 2] eq "PLACED" &&
      [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# wires of every net whose pins changed or moved are taken out for the router
set moved [dict create]
foreach name $moving {
  dict set moved $name 1
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}

# Nets that the router left with violations are routed again without their
# non-default rule: run 23 left 12 rect-only markers on M5 on one SRAM clock
# branch, whose double-width jogs the router could not make rectangular.
set channel [open $out/6_3_route_drc.rpt]
set report [read $channel]
close $channel
set marked [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set marked $name 1
    }
  }
}
foreach name [dict keys $marked] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  $net setNonDefaultRule NULL
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength $moving] cells new or resized, [dict size $marked] nets with router violations, $rerouted nets rerouted"
global_route -end_incremental
global_connect

detailed_route \
  -output_drc $out/6_4_eco_drc.rpt \
  -verbose 1

set channel [open $out/6_4_eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations after the repair: $markers"

write_db $out/6_4_eco.odb
