source flow/common.tcl

read_db $out/5_place.odb
read_libraries
read_constraints
source flow/scan_enable.tcl
set_rc
set_layers
set_dont_use_cells
set_padding
set block [ord::get_db_block]

# SRAM clock pins leave the tree builder, which would put them on a macro
# tree of their own with no relation to the registers around them
set srams {}
foreach inst [block_instances] {
  set iterm [$inst findITerm clk]
  if {[string match fakeram* [[$inst getMaster] getName]] && [$iterm getNet] ne "NULL"} {
    dict set srams [$inst getName] [$iterm getNet]
    $iterm disconnect
  }
}

# clock tree; dummy loads are left out, since the builder stops when it looks
# for their inverter's master (CTS-0118)
set tree_start [clock seconds]
if {$level eq "bicm_top"} {
  source flow/gate_clones.tcl
  source flow/trunk.tcl
}
# At the top, global route gave up the tree's double-spacing rule net by net
# in the crowded band centre and restarted its iterations each time (run 18),
# so the top's tree has no rule.
set tree_options {}
if {$level eq "bicm_top"} {
  lappend tree_options -apply_ndr none -clk_nets [join $trunk_clk_nets " "]
}
clock_tree_synthesis {*}$tree_options \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
puts "clock tree built in [expr {[clock seconds] - $tree_start}] s"
set_propagated_clock [all_clocks]
if {$level eq "bicm_top"} {
  trunk_build
  source flow/leaf_split.tcl
  spine_balance
  set view [open $part_dir/${part_view}_ss.lib]
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> part_insertion
  close $view
  trunk_balance $part_insertion
  trunk_feed_north
}
detailed_placement
source flow/scan_order.tcl
estimate_parasitics -placement

# arrival in ps, midway between early and late as the port budgets take it
proc clock_arrival_at {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    return ""
  }
  return [expr {1e12 * [dict get $arrivals clk $corner]}]
}

# registers whose outputs reach an SRAM input through logic only
proc launch_registers {inst} {
  set found {}
  set seen {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found $cell 1
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# ungated nets of the tree: from the root through buffers only, so that no
# SRAM clock passes a register group's clock gate
proc ungated_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc net_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each SRAM clock gets a buffer of its own at the edge of the core nearest to
# its pin, fed from the ungated net whose arrival puts the pin lead_target
# ahead of the earliest register that launches into the macro
proc candidate_taps {root} {
  set taps {}
  foreach net [ungated_nets $root] {
    set driver [driver_pin $net]
    if {$driver eq ""} {
      continue
    }
    set arrival [clock_arrival_at $driver ff]
    if {$arrival ne ""} {
      lappend taps [list $net $arrival {*}[net_location $net]]
    }
  }
  return $taps
}

# a branch's delay is modelled as a fixed part, measured, and a part that
# grows with the distance from the tap; ties go to the nearer tap
proc pick_tap {taps wanted x y} {
  global dbu reach per_um
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival + $per_um * $distance - $wanted) + 0.02 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [concat $tap $distance]
    }
  }
  return $best
}

# repeaters every span um between the tap's driver and the branch buffer,
# first along x and then along y
proc feed_branch {name} {
  global branches block dbu span repeater_master
  set branch [dict get $branches $name]
  foreach old [dict get $branch repeaters] {
    set net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
  }
  lassign [dict get $branch tap] tap_net arrival tap_x tap_y distance
  set count [expr {int(ceil($distance / $span)) - 1}]
  set x [dict get $branch x]
  set y [dict get $branch y]
  set input [[dict get $branch buffer] findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set repeaters {}
  set source $tap_net
  for {set step 1} {$step <= $count} {incr step} {
    set walk [expr {$distance * $dbu * $step / ($count + 1)}]
    set run [expr {abs($x - $tap_x)}]
    if {$walk <= $run} {
      set at_x [expr {$tap_x + ($x > $tap_x ? $walk : -$walk)}]
      set at_y $tap_y
    } else {
      set at_x $x
      set at_y [expr {$tap_y + ($y > $tap_y ? 1 : -1) * ($walk - $run)}]
    }
    set label [dict get $branch label]_$step
    set repeater [odb::dbInst_create $block $repeater_master ${label}_buf]
    set net [odb::dbNet_create $block $label]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr {int($at_x)}] [expr {int($at_y)}]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    set source $net
  }
  $input connect $source
  dict set branches $name repeaters $repeaters
}

proc connect_taps {} {
  global branches taps lead_target
  dict for {name branch} $branches {
    set wanted [expr {[dict get $branch earliest] - $lead_target - [dict get $branch delay]}]
    set tap [pick_tap $taps $wanted [dict get $branch x] [dict get $branch y]]
    if {$tap eq ""} {
      fail "$name: no ungated clock net within reach"
    }
    if {[lindex $tap 0] ne [lindex [dict get $branch tap] 0]} {
      dict set branches $name tap $tap
      feed_branch $name
    }
  }
}

proc measure_branches {} {
  global branches per_um
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {name branch} $branches {
    set arrival [clock_arrival_at [get_pins $name/clk] ff]
    lassign [dict get $branch tap] net tap_arrival x y distance
    dict set branches $name arrival $arrival
    dict set branches $name lead [expr {[dict get $branch earliest] - $arrival}]
    dict set branches $name delay [expr {$arrival - $tap_arrival - $per_um * $distance}]
  }
}

set lead_target 50.0
set lead_floor 45.0
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set reach 250.0
set span 70.0
set per_um 0.3

# SRAM branches, in the partition only
if {[dict size $srams]} {
  sta::worst_slack_cmd max
  set taps [candidate_taps [[$block findBTerm clk] getNet]]
  puts "[llength $taps] ungated clock nets can feed an SRAM branch"

  # Double spacing only: ASAP7 forbids wires of an even multiple of the
  # minimum width, and double width left short M4 and M5 pieces of 48 nm
  # (M4.W.3, M5.W.3) and bent M5 ends at the vias (M5.AUX.3) on these
  # branches, which the top's sign-off found in every partition copy (run 25,
  # 10 markers in its sampled windows) and the partition's sample missed.
  create_ndr -name sram_clock -spacing {M4:M6 *2}

  set branches {}
  set index 0
  dict for {name old_net} $srams {
    set inst [$block findInst $name]
    set launch {}
    set launch_ss {}
    foreach register [launch_registers $inst] {
      set pin [get_pins [$register getName]/CLK]
      set arrival [clock_arrival_at $pin ff]
      if {$arrival ne ""} {
        lappend launch $arrival
        lappend launch_ss [clock_arrival_at $pin ss]
      }
    }
    if {![llength $launch]} {
      fail "$name: no clocked register launches into it"
    }

    # the branch buffer stands where the core is nearest to the pin, at the
    # mouth of its pin channel
    set clk_pin [$inst findITerm clk]
    lassign [pin_centre $clk_pin] x pin_y
    set box [$inst getBBox]
    set y ""
    foreach edge [list [expr {[$box yMin] - 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]] {
      if {$edge > [$core yMin] && $edge < [$core yMax] &&
          ($y eq "" || abs($edge - $pin_y) < abs($y - $pin_y))} {
        set y $edge
      }
    }
    set buffer [odb::dbInst_create $block $leaf_master sram_clock_buf_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clk_pin connect $net
    assign_ndr -ndr sram_clock -net sram_clock_$index
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set branches $name [dict create buffer $buffer label sram_clock_$index \
      earliest [tcl::mathfunc::min {*}$launch] earliest_ss [tcl::mathfunc::min {*}$launch_ss] \
      x $x y $y delay 50.0 tap "" repeaters {}]
    incr index
  }

  connect_taps
  detailed_placement
  for {set round 0} {$round < 3} {incr round} {
    measure_branches
    connect_taps
    detailed_placement
  }
  measure_branches

  set channel [open $out/6_1_cts_sram_clock.rpt w]
  puts $channel [format "%-30s %9s %9s %9s %9s  %s" SRAM launch_ff clock_ff lead_ff lead_ss tap]
  dict for {name branch} $branches {
    set lead_ss [expr {[dict get $branch earliest_ss] - [clock_arrival_at [get_pins $name/clk] ss]}]
    puts $channel [format "%-30s %9.1f %9.1f %9.1f %9.1f  %s" $name [dict get $branch earliest] \
      [dict get $branch arrival] [dict get $branch lead] $lead_ss [[lindex [dict get $branch tap] 0] getName]]
  }
  close $channel
  dict for {name branch} $branches {
    if {[dict get $branch lead] < $lead_floor} {
      puts [format "Warning: %s clock is %.1f ps ahead of its registers at ff, under %.0f ps" \
        $name [dict get $branch lead] $lead_floor]
    }
  }
}

global_connect

# constraints again, now that the tree fixes the port budgets' reference
set ::clock_tree_built 1
read_constraints
source flow/scan_enable.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::redirect_file_begin $out/6_1_cts_skew_before_repair.rpt
report_clock_skew
sta::redirect_file_end

# timing repair
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_setup -setup_margin 10 -repair_tns 20 -max_passes 5

# Hold is repaired to no margin here and to its margin after global route,
# since the placement estimates missed the routed hold in both directions
# (run 28: +30.6 ps at an SRAM input here, -40.9 ps after global route).
repair_hold_at_loads 0
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_metrics 6_1_cts
report_paths 6_1_cts

# hold at every SRAM input at ff, and the delay cells that repair put in
# front of each
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set sram_inputs {}
set most 0
foreach name [dict keys $srams] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    lappend sram_inputs [get_pins $name/[[$iterm getMTerm] getName]]
    set count 0
    set driver [driver_inst [$iterm getNet]]
    while {$driver ne "" && [string match hold* [$driver getName]]} {
      incr count
      set driver [driver_inst [[$driver findITerm A] getNet]]
    }
    set most [expr {max($most, $count)}]
  }
}
if {[llength $sram_inputs]} {
  puts "delay cells in front of an SRAM input: at most $most"
  sta::redirect_file_begin $out/6_1_cts_sram_hold.rpt
  report_checks -path_delay min -corner ff -to $sram_inputs -group_path_count [llength $sram_inputs] \
    -endpoint_path_count 1 -format end
  sta::redirect_file_end
  set sram_hold 1e9
  foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set sram_hold [expr {min($sram_hold, $slack)}]
    }
  }
  puts "worst hold slack at an SRAM input: $sram_hold"
  if {$sram_hold < 0} {
    fail "hold is missed at an SRAM input, see 6_1_cts_sram_hold.rpt"
  }
  if {$most > 1} {
    fail "$most delay cells stand in front of one SRAM input"
  }
}

# clock figures at both corners
sta::redirect_file_begin $out/6_1_cts_clock.rpt
report_clock_latency
report_clock_skew

# register clock pins alone, as sign-off counts them
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {ss ff} {
  set values [lsort -real [lmap {pin corners} $latencies {expr {1e12 * [dict get $corners $corner]}}]]
  set count [llength $values]
  puts [format "%s: %d registers, latency %.1f to %.1f ps, mean %.1f, 1%% to 99%% %.1f to %.1f, skew %.1f" \
    $corner $count [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / $count}] \
    [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count * 99 / 100}]] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
  dict set latest $corner [lindex $values end]
}
sta::redirect_file_end
puts [exec cat $out/6_1_cts_clock.rpt]
# a tree over its insertion budget goes on to routing, so that the rest of
# the flow can be judged; the miss stands in the report and at sign-off
if {[dict get $latest ss] > 550.0} {
  set line [format "Miss: clock insertion at SS is %.1f ps, over 550 ps" [dict get $latest ss]]
  puts $line
  set channel [open $out/6_1_cts_misses.txt w]
  puts $channel $line
  close $channel
} else {
  file delete $out/6_1_cts_misses.txt
}

write_db $out/6_1_cts.odb
