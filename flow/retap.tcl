set retap_block [ord::get_db_block]
set retap_dbu [$retap_block getDbUnitsPerMicron]
set retap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set retap_corners {ss ff}
set retap_off 30.0
set retap_reach 300.0
set retap_near 40.0
set retap_span 100.0
set retap_per_um {0.2 0.2}
set retap_stage {27.0 16.0}
set retap_feeds {}
set retap_count 0
set retap_removed 0

# rise arrival in ps at each corner
proc retap_arrival {pin} {
  global retap_corners
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set found {}
  foreach corner $retap_corners {
    if {![dict exists $arrivals clk $corner]} {
      return ""
    }
    lappend found [expr {1e12 * [dict get $arrivals clk $corner]}]
  }
  return $found
}

proc retap_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc retap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc retap_sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Walks the tree below net and returns {count sums lowest highest}, each of
# the last three a list by corner: its registers' number and summed latency,
# and the extremes of the mean of each net's own registers. Buffers on
# ungated nets are the units that can move, and ungated nets are the taps; a
# gate's subtree moves only with the buffer that feeds the gate.
proc retap_visit {net ungated} {
  global retap_latency retap_units retap_taps retap_spans retap_order
  set count 0
  set sums {0.0 0.0}
  set lowest {1e9 1e9}
  set highest {-1e9 -1e9}
  set own_count 0
  set own_sums {0.0 0.0}
  set gates 0
  if {$ungated} {
    set enter [incr retap_order]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set below [retap_visit $output $ungated]
      if {$ungated && [lindex $below 0]} {
        dict set retap_units [$inst getName] [dict create inst $inst below $below \
          span [dict get $retap_spans [$output getName]]]
      }
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set below [retap_visit $output 0]
      incr gates
    } elseif {[dict exists $retap_latency $iterm]} {
      incr own_count
      set own_sums [lmap sum $own_sums latency [dict get $retap_latency $iterm] {expr {$sum + $latency}}]
      continue
    } else {
      continue
    }
    lassign $below below_count below_sums below_lowest below_highest
    incr count $below_count
    set sums [lmap sum $sums more $below_sums {expr {$sum + $more}}]
    set lowest [lmap low $lowest more $below_lowest {expr {min($low, $more)}}]
    set highest [lmap high $highest more $below_highest {expr {max($high, $more)}}]
  }
  if {$own_count} {
    incr count $own_count
    set sums [lmap sum $sums more $own_sums {expr {$sum + $more}}]
    set lowest [lmap low $lowest more $own_sums {expr {min($low, $more / $own_count)}}]
    set highest [lmap high $highest more $own_sums {expr {max($high, $more / $own_count)}}]
  }
  if {$ungated} {
    dict set retap_spans [$net getName] [list $enter $retap_order]
    set driver [retap_driver $net]
    if {$driver ne ""} {
      set arrival [retap_arrival [retap_sta_pin $driver]]
      if {$arrival ne ""} {
        dict set retap_taps [$net getName] [dict create net $net arrival $arrival \
          at [retap_centre $driver] enter $enter sinks [expr {$own_count + $gates}] \
          feed [string match retap_* [[$driver getInst] getName]]]
      }
    }
  }
  return [list $count $sums $lowest $highest]
}

# registers' mean latency by corner
proc retap_measure {} {
  global retap_block retap_corners retap_latency retap_units retap_taps retap_spans retap_order
  estimate_parasitics -placement
  set retap_latency {}
  set sums {0.0 0.0}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set latency [lmap corner $retap_corners {expr {1e12 * [dict get $corners $corner]}}]
    dict set retap_latency [sta::sta_to_db_pin $pin] $latency
    set sums [lmap sum $sums more $latency {expr {$sum + $more}}]
  }
  set retap_units {}
  set retap_taps {}
  set retap_spans {}
  set retap_order 0
  retap_visit [$retap_block findNet clk_registers] 1
  return [lmap sum $sums {expr {$sum / [dict size $retap_latency]}}]
}

# the largest subtrees more than retap_off from the target at some corner,
# whose nets lie within retap_off of each other at each; a feed's own
# repeaters are passed over, so that the buffer at its end moves instead
proc retap_pick {name target} {
  global retap_units retap_off
  set unit [dict get $retap_units $name]
  lassign [dict get $unit below] count sums lowest highest
  set off 0.0
  set spread 0.0
  foreach sum $sums goal $target low $lowest high $highest {
    set off [expr {max($off, abs($sum / $count - $goal))}]
    set spread [expr {max($spread, $high - $low)}]
  }
  if {![string match retap_* $name] && $off > $retap_off && $spread < $retap_off} {
    return [list $name]
  }
  set picked {}
  set output [[[dict get $unit inst] findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    set child [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $retap_units $child]} {
      lappend picked {*}[retap_pick $child $target]
    }
  }
  return $picked
}

# a buffer left without loads goes, and so does its feed if that was its
# only load
proc retap_prune {net} {
  global retap_block retap_taps retap_removed
  while {[$net getName] ne "clk_registers"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [retap_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    dict unset retap_taps [$net getName]
    incr retap_removed
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      return
    }
    set net $input
  }
}

# Repeaters every retap_span um from the tap to the buffer, first along x
# and then along y. The old feed is pruned only once the new one is in, since
# the tap can be the old feed's own source.
proc retap_feed {name tap distance} {
  global retap_block retap_dbu retap_span retap_master retap_feeds retap_count
  set inst [$retap_block findInst $name]
  set input [$inst findITerm A]
  set old [$input getNet]
  $input disconnect
  if {[dict exists $retap_feeds $name] && [llength [dict get $retap_feeds $name repeaters]]} {
    set repeaters [dict get $retap_feeds $name repeaters]
    set old [[[lindex $repeaters 0] findITerm A] getNet]
    foreach repeater $repeaters {
      set net [[$repeater findITerm Y] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $net
    }
  }

  lassign [dict get $tap at] tap_x tap_y
  lassign [retap_centre $input] x y
  set count [expr {max(0, int(ceil($distance / $retap_span)) - 1)}]
  set run [expr {abs($x - $tap_x)}]
  set source [dict get $tap net]
  set repeaters {}
  incr retap_count
  for {set step 1} {$step <= $count} {incr step} {
    set walk [expr {$distance * $retap_dbu * $step / ($count + 1)}]
    if {$walk <= $run} {
      set at_x [expr {$tap_x + ($x > $tap_x ? $walk : -$walk)}]
      set at_y $tap_y
    } else {
      set at_x $x
      set at_y [expr {$tap_y + ($y > $tap_y ? 1 : -1) * ($walk - $run)}]
    }
    set label retap_${retap_count}_$step
    set repeater [odb::dbInst_create $retap_block $retap_master $label]
    set net [odb::dbNet_create $retap_block ${label}_net]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr {int($at_x)}] [expr {int($at_y)}]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    set source $net
  }
  $input connect $source
  retap_prune $old
  dict set retap_feeds $name [dict create repeaters $repeaters tap [[dict get $tap net] getName]]
}

# Each picked buffer takes the tap whose arrival, plus retap_stage for each
# repeater and retap_per_um for each um of new wire, brings its registers'
# mean nearest to the target at the worse corner. Nets below a buffer moved
# in this round are no taps, so that no loop can form, and the feeds' own
# repeaters are none either, since a later round may remove them. A tap takes
# one new load a round: leaves that all chose one net slowed it by 20 to
# 30 ps at both corners. A net that clocks registers or gates itself takes
# one feed in all, from within retap_near, to keep the slew at its own sinks.
proc retap_round {target} {
  global retap_units retap_taps retap_feeds retap_reach retap_near retap_span retap_per_um retap_stage retap_dbu
  set moved {}
  set spans {}
  set used {}
  dict for {name feed} $retap_feeds {
    dict set used [dict get $feed tap] 1
  }
  set picked {}
  dict for {name unit} $retap_units {
    set input [[[dict get $unit inst] findITerm A] getNet]
    if {[$input getName] eq "clk_registers"} {
      lappend picked {*}[retap_pick $name $target]
    }
  }
  foreach name $picked {
    set unit [dict get $retap_units $name]
    lassign [dict get $unit below] count sums
    set input [[dict get $unit inst] findITerm A]
    set current [[$input getNet] getName]
    if {[dict exists $retap_feeds $name]} {
      set current [dict get $retap_feeds $name tap]
    }
    set offsets [lmap sum $sums goal $target {expr {$sum / $count - $goal}}]
    set wanted [lmap arrival [retap_arrival [retap_sta_pin $input]] offset $offsets {expr {$arrival - $offset}}]
    set off [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    lassign [dict get $unit span] first last
    lassign [retap_centre $input] x y
    set best ""
    set best_cost 1e9
    dict for {tap_name tap} $retap_taps {
      set enter [dict get $tap enter]
      if {[dict get $tap feed] || ($enter >= $first && $enter <= $last) ||
          ([dict exists $used $tap_name] && ([dict get $tap sinks] || [dict get $used $tap_name] == 2))} {
        continue
      }
      set inside 0
      foreach span $spans {
        if {$enter >= [lindex $span 0] && $enter <= [lindex $span 1]} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      lassign [dict get $tap at] tap_x tap_y
      set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $retap_dbu}]
      if {$distance > $retap_reach || ([dict get $tap sinks] && $distance > $retap_near)} {
        continue
      }
      set repeaters [expr {max(0, int(ceil($distance / $retap_span)) - 1)}]
      set miss 0.0
      foreach arrival [dict get $tap arrival] stage $retap_stage per_um $retap_per_um goal $wanted {
        set miss [expr {max($miss, abs($arrival + $stage * $repeaters + $per_um * $distance - $goal))}]
      }
      set cost [expr {max($miss, 5.0) + 0.05 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $tap_name $distance $miss]
      }
    }
    if {$best eq "" || [lindex $best 0] eq $current || [lindex $best 2] > $off - 10.0} {
      continue
    }
    lassign $best tap_name distance miss
    retap_feed $name [dict get $retap_taps $tap_name] $distance
    lappend spans [dict get $unit span]
    dict set used $tap_name 2
    lappend moved [format "%s (%d, %+.0f ps at ss, %+.0f at ff) from %s, %.0f um" $name $count {*}$offsets $tap_name $distance]
  }
  return $moved
}

# the targets are the means that trunk_balance set
set retap_target [retap_measure]
for {set round 0} {$round < 6} {incr round} {
  set moved [retap_round $retap_target]
  puts "retap round $round: [llength $moved] buffers moved"
  foreach line $moved {
    puts "  $line"
  }
  set means [retap_measure]
  set counts {0 0}
  dict for {pin latency} $retap_latency {
    set counts [lmap count $counts value $latency goal $retap_target {expr {$count + (abs($value - $goal) > $retap_off)}}]
  }
  puts [format "retap round %d: registers' mean %.1f ps against %.1f at ss, %.1f against %.1f at ff;\
    more than %.0f ps off: %d registers at ss, %d at ff" $round [lindex $means 0] [lindex $retap_target 0] \
    [lindex $means 1] [lindex $retap_target 1] $retap_off {*}$counts]
  if {![llength $moved]} {
    break
  }
}

set repeaters 0
dict for {name feed} $retap_feeds {
  incr repeaters [llength [dict get $feed repeaters]]
}
puts "retap: [dict size $retap_feeds] buffers fed anew, $repeaters repeaters added, $retap_removed tree buffers removed"
