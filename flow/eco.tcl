source flow/common.tcl

# Extraction rewrites every wire of the block in memory and drops the
# router's patches, which the detailed route and the database written here
# would then lack. The routed database is therefore extracted in a session of
# its own, and this one reads its SPEF.
set spef_before $out/6_4_eco_before.spef
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $out/6_3_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_before
  exit
}
set ::env(ECO_EXTRACT) 1
exec openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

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

# worst slack and failing endpoints of each check at each corner
proc report_slack {stage} {
  global out
  set channel [open $out/${stage}_slack.rpt w]
  foreach {check delay} {setup max hold min} {
    foreach corner {ss ff} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
          incr failing
        }
      }
      set line [format "%s %s at %s: worst %.1f ps, %d endpoints failing" $stage $check $corner $worst $failing]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}

foreach corner {ss ff} {
  read_spef -corner $corner $spef_before
}
report_metrics 6_4_eco_before
report_slack 6_4_eco_before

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

# outline, pins and obstructions on the routing layers; masters that differ
# in threshold voltage only have the same
proc footprint {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# repair against the extracted wires
global_route -start_incremental
repair_design

# The clock gates are dont-use cells, so the repair leaves them alone. A gate
# whose enable misses setup takes the SLVT cell of its size, which keeps its
# footprint (run 26: -12.2 ps at u_sched_stream/_1262_/ENA, from srst_n).
set setup_margin 5
set enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enables [get_pins [$inst getName]/ENA]
  }
}
set gates {}
foreach path [find_timing_paths -path_delay max -corner ss -to $enables -group_path_count [llength $enables] \
    -endpoint_path_count 1 -slack_max $setup_margin] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  set faster [regsub {_(R|L)$} [get_property $cell ref_name] _SL]
  if {$faster ne [get_property $cell ref_name]} {
    replace_cell $cell $faster
    lappend gates [get_full_name $cell]
  }
}
puts "clock gates set to SLVT: [llength $gates] $gates"

# HB2xp67 to HB4xp67 have the areas of BUFx2 to BUFx4, and the setup repair
# takes either for a threshold-voltage variant of the other: on run 26's
# partition it swapped 155 hold cells for buffers, each a new footprint with
# its wires routed again. The hold cells on failing paths therefore take the
# SLVT cell of their own size first, one per path, and stay untouched by the
# repair that follows.
set faster_holds 0
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_property $cell ref_name]
    if {[regexp {^HB[1-4]xp67_ASAP7_75t_(R|L)$} $name]} {
      replace_cell $cell [regsub {_(R|L)$} $name _SL]
      incr faster_holds
      break
    }
  }
}
puts "hold cells set to SLVT: $faster_holds"
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    lappend hold_cells [$inst getName]
  }
}
set hold_cells [get_cells $hold_cells]
set hold_masters {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_dont_touch $hold_cells
set_dont_use $hold_masters
repair_setup -setup_margin $setup_margin -repair_tns 20 -max_passes 5
unset_dont_use $hold_masters
unset_dont_touch $hold_cells
repair_timing -hold -hold_margin 5

# Only new cells and cells that changed footprint are placed and routed
# again. A cell that changed threshold voltage only keeps its place and its
# wires.
set footprints [dict create]
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] old_master location status
    foreach cell [list $old_master $master] {
      if {![dict exists $footprints $cell]} {
        dict set footprints $cell [footprint $cell]
      }
    }
    if {[dict get $footprints $old_master] eq [dict get $footprints $master]} {
      if {$status eq "PLACED"} {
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
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName] &&
      $name ni $moving} {
    incr swapped
  }
}

# wires of every net whose pins changed or moved are taken out for the router
proc take_out_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set moved [dict create]
foreach name $moving {
  dict set moved $name 1
}
set changed_nets 0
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
    take_out_wire $net
    incr changed_nets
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
  take_out_wire $net
}

# The global route takes the wires off every net that it routes again,
# which includes the nets of cells swapped in place (420 on run 26's
# partition), so the wires that stay are held aside while it runs.
set kept_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    $wire detach
    lappend kept_wires $net $wire
  }
}
global_route -end_incremental
foreach {net wire} $kept_wires {
  $wire attach $net
}
global_connect

# Nets that keep their wires give up their guides, since the router would
# otherwise assign tracks to all 654,555 guides of the block again, next to
# the wires (293,312 vertical track wires, as in the full route). They are
# kept aside for a net that has to be routed again.
set guides [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
    set saved {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    dict set guides [$net getName] $saved
    $net clearGuides
  }
}

proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
puts "eco: [llength $moving] cells new or moved, $swapped swapped in place, $changed_nets nets changed,\
  [dict size $marked] nets with router violations, [unrouted_nets] nets to route"

# A detailed route on a routed block can stop with DRT-1231 at a pin of a
# net that the repair did not touch, whose wires then end where the new pin
# access finds no access point. Those nets lose their wires too and the
# route runs again.
set attempts 0
set route [list detailed_route -output_drc $out/6_4_eco_drc.rpt -verbose 1]
while {[catch {tee -variable route_log $route} failure]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || [incr attempts] > 3} {
    fail "detailed route: $failure"
  }
  foreach {match pin} $pins {
    set pin [string map {\\ {}} $pin]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "detailed route: no net at $pin"
    }
    set net [$iterm getNet]
    puts "no access point at $pin, net [$net getName] routed again"
    take_out_wire $net
    if {[dict exists $guides [$net getName]]} {
      foreach guide [dict get $guides [$net getName]] {
        lassign $guide layer via_layer x1 y1 x2 y2 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
      }
      dict unset guides [$net getName]
    }
  }
}

set channel [open $out/6_4_eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router violations after the repair: $markers"

# the database goes out before extraction, as in the final stage
write_db $out/6_4_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_4_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_4_eco.spef
}
report_metrics 6_4_eco
report_paths 6_4_eco
report_slack 6_4_eco
