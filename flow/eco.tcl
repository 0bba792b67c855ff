source flow/common.tcl
source flow/held_route.tcl

# the typical corner is loaded for the clock pins' slew
proc load_timing {} {
  read_libraries {ss tt ff}
  set ::clock_tree_built 1
  read_constraints
  source flow/scan_enable.tcl
  set_propagated_clock [all_clocks]
  set_rc
}

# the port budgets count from the mean clock arrival, so the SDC is read
# again once the extracted wires are in, as in the final stage
proc read_extracted {spef} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
  read_constraints
  source flow/scan_enable.tcl
  set_propagated_clock [all_clocks]
}

# worst slew at a pin in a set of scenes, in ps
proc pin_slew {pin scenes} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

# register clock pins at TT: the worst slew, the pins over a limit and
# their nets
proc clock_pin_slew {limit} {
  set scenes [sta::find_scenes tt]
  set worst 0.0
  set over 0
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [pin_slew [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $scenes]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr over
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  return [list $worst $over $nets]
}

# worst slack and failing endpoints of each check at each corner, and the
# register clock pins' slew at TT
proc report_slack {stage} {
  global out clock_slew_limit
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
  lassign [clock_pin_slew $clock_slew_limit] worst over
  set line [format "%s register clock pin slew at tt: worst %.1f ps, %d pins over %.0f ps" $stage $worst $over \
    $clock_slew_limit]
  puts $line
  puts $channel $line
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [regexp -all {VIOLATED} [sta::redirect_string_end]]
  set line "$stage max slew and capacitance: $violators pins over their limits"
  puts $line
  puts $channel $line
  close $channel
}

# sign-off's limit is 60 ps; the margin covers the route of the split nets
set clock_slew_limit 50.0

# the database goes out before extraction, as in the final stage
proc finish_eco {} {
  global out platform
  write_db $out/6_4_eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/6_4_eco.spef
  read_extracted $out/6_4_eco.spef
  report_metrics 6_4_eco
  report_paths 6_4_eco
  report_slack 6_4_eco
}

# Violations left after a round, and corner spacing markers on the nets
# routed so far, are taken up by the next round in a session of its own,
# which reads this round's database and routes the nets named in them
# again. The held nets among them need new guides there, since their own,
# put back after a route, stop the router.
set last_round 5
proc route_round_or_stop {round changed} {
  global out last_round
  set report $out/6_4_eco_round${round}_drc.rpt
  set markers [route_round $changed $report [expr {$round < $last_round ? 10 : 64}]]
  write_db $out/6_4_eco_round$round.odb

  set block [ord::get_db_block]
  set channel [open $out/6_4_eco_routed.txt a]
  puts $channel [join [dict keys $changed] "\n"]
  close $channel
  set routed [dict create]
  set channel [open $out/6_4_eco_routed.txt]
  foreach name [split [string trim [read $channel]] "\n"] {
    dict set routed $name [$block findNet $name]
  }
  close $channel
  set corner_report $out/6_4_eco_round${round}_corners.rpt
  set corners [corner_conflicts $routed $out/6_4_eco_round$round.odb $corner_report]

  if {!$markers && !$corners} {
    puts "round $round: no router violations or corner spacing markers"
    return
  }
  if {$round == $last_round} {
    fail "round $round leaves $markers router violations ($report) and $corners corner spacing markers\
      ($corner_report)"
  }
  set nets [dict create]
  if {$markers} {
    set nets [violation_nets $report $changed]
  }
  if {$corners} {
    set nets [dict merge $nets [violation_nets $corner_report $changed]]
  }
  set channel [open $out/6_4_eco_round${round}_nets.txt w]
  puts $channel [join [lsort [dict keys $nets]] "\n"]
  close $channel
  puts "round $round: $markers router violations and $corners corner spacing markers left,\
    [dict size $nets] nets for round [incr round]: [lsort [dict keys $nets]]"
  exit
}

if {[info exists ::env(ECO_ROUND)]} {
  set round $::env(ECO_ROUND)
  if {[file exists $out/6_4_eco.odb]} {
    puts "round $round: not needed, 6_4_eco.odb written by an earlier round"
    exit
  }
  set previous $out/6_4_eco_round[expr {$round - 1}]
  if {![file exists $previous.odb] || ![file exists ${previous}_nets.txt]} {
    fail "round $round: neither 6_4_eco.odb nor the database and nets of round [expr {$round - 1}]"
  }
  read_db $previous.odb
  set_layers
  global_route -start_incremental
  set block [ord::get_db_block]
  set changed [dict create]
  set channel [open ${previous}_nets.txt]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "round $round: no net $name"
    }
    dict set changed $name $net
  }
  close $channel
  puts "round $round: nets to route: [lsort [dict keys $changed]]"
  reroute_globally $changed
  route_round_or_stop $round $changed
  load_timing
  finish_eco
  exit
}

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

# the typical corner is loaded for the clock pins' slew
read_db $out/6_3_route.odb
load_timing
set_layers
set_dont_use_cells
set_padding
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set block [ord::get_db_block]

read_extracted $spef_before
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
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# outline, pins and obstructions on the routing layers; masters that differ
# in threshold voltage only have the same
proc footprint {name} {
  global footprints
  if {[dict exists $footprints $name]} {
    return [dict get $footprints $name]
  }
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
  dict set footprints $name [lsort $shapes]
  return [dict get $footprints $name]
}
set footprints [dict create]

# Nets that the repair changes are estimated from placement; every other
# net keeps its extracted wires.
est::set_parasitics_src placement
global_route -start_incremental

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The far half of a slow leaf's sinks moves to a copy of its driver, fed
# from the driver's own input and placed at their centre. The sinks keep
# their number of stages, so the skew changes little, where a buffer below
# the leaf would delay them by a stage. On run 31 every slow leaf spread
# six to nine registers over up to 78 um from a BUFx16f whose own output
# slew was 13 to 23 ps at TT.
proc split_leaf {net index} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 || [llength [$net getBTerms]]} {
    return {}
  }
  set buffer [$driver getInst]
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  if {$input eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    return {}
  }

  # two groups, seeded at the ends of the longer side
  set points [lmap iterm $sinks {center [$iterm getInst]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
  set centres [list [lindex $points [lindex $order 0]] [lindex $points [lindex $order end]]]
  for {set pass 0} {$pass < 10} {incr pass} {
    set groups {{} {}}
    foreach point $points {
      set side [expr {[distance $point [lindex $centres 0]] <= [distance $point [lindex $centres 1]] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $point]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      return {}
    }
    set centres [lmap group $groups {
      list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    }]
  }
  set origin [center $buffer]
  set far [expr {[distance $origin [lindex $centres 0]] > [distance $origin [lindex $centres 1]] ? 0 : 1}]
  set near [expr {1 - $far}]

  set copy [odb::dbInst_create $block [$buffer getMaster] eco_leaf_$index]
  set leaf [odb::dbNet_create $block eco_leaf_${index}_net]
  $leaf setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $leaf setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $leaf
  set moved 0
  foreach iterm $sinks point $points {
    if {[distance $point [lindex $centres $far]] < [distance $point [lindex $centres $near]]} {
      $iterm disconnect
      $iterm connect $leaf
      incr moved
    }
  }
  $copy setLocation {*}[lindex $centres $far]
  $copy setPlacementStatus PLACED
  puts "leaf [$net getName]: $moved of [llength $sinks] sinks to [$copy getName]"
  return [list $net $leaf [$input getNet]]
}

# leaf nets with a register clock pin over the limit at TT
set split_nets {}
set index 0
dict for {name net} [lindex [clock_pin_slew $clock_slew_limit] 2] {
  lappend split_nets {*}[split_leaf $net [incr index]]
}
foreach net [lsort -unique $split_nets] {
  est::estimate_parasitic_net [get_nets [$net getName]]
}
puts "slow leaves split: [llength $split_nets] nets changed"

# slew and capacitance against the extracted wires
repair_design -slew_margin 5 -cap_margin 5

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
repair_setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
unset_dont_use $hold_masters
unset_dont_touch $hold_cells
repair_hold_at_loads 5

# Only new cells and cells that changed footprint are placed again; the
# others are locked while detailed placement runs. A cell that changed
# threshold voltage only keeps its place and its wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    continue
  }
  lassign [dict get $before_cells $name] old_master location orient status
  if {$status eq "PLACED" && [footprint $old_master] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 3] eq "PLACED" &&
      [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# cells new, moved or swapped in place
set new_cells 0
set moved_cells {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr new_cells
    dict set moved_cells $name 1
    continue
  }
  lassign [dict get $before_cells $name] old_master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] ||
      [footprint $old_master] ne [footprint [[$inst getMaster] getName]]} {
    dict set moved_cells $name 1
  } elseif {$old_master ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
set removed [expr {[dict size $before_cells] + $new_cells - [llength [$block getInsts]]}]

# nets whose pins changed or moved
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    dict set changed $name $net
  }
}
puts "eco: $new_cells cells new, [expr {[dict size $moved_cells] - $new_cells}] moved or resized,\
  $swapped swapped in place, $removed removed, [dict size $changed] nets to route"
puts "nets to route: [lsort [dict keys $changed]]"

route_changes_globally $changed
global_connect
route_round_or_stop 1 $changed
finish_eco
