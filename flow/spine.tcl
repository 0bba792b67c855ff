proc trunk_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    fail "no clk arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * [dict get $arrivals clk $corner]}]
}

# Balance: each tap's ungated registers and each gate's registers come level
# with the latest of them at SS, by buffers ahead of the tap's register net
# or of the gate's clock pin. The step of a pad is measured in each round,
# since a pad ahead of a tap drives the tap's whole tree.
set spine_pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set spine_pads 0
if {![info exists spine_pad_prefix]} {
  set spine_pad_prefix spine_pad_
}
if {![info exists spine_parasitics]} {
  set spine_parasitics placement
}

proc spine_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# gates below a tap's gate net, through buffers and pads
proc spine_gates {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc spine_mean {pins} {
  if {![llength $pins]} {
    return ""
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [trunk_arrival $pin ss]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# one pad ahead of an input pin
proc spine_pad {iterm location} {
  global trunk_block spine_pad_master
  set name $::spine_pad_prefix[incr ::spine_pads]
  set pad [odb::dbInst_create $trunk_block $spine_pad_master $name]
  set feed [odb::dbNet_create $trunk_block ${name}_net]
  $feed setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  [$pad findITerm A] connect $source
  [$pad findITerm Y] connect $feed
  $iterm connect $feed
  $pad setLocation {*}$location
  $pad setPlacementStatus PLACED
}

proc spine_balance {} {
  global spine_taps trunk_block
  set steps {}
  set counts {}
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -$::spine_parasitics
    sta::worst_slack_cmd max
    set means {}
    foreach tap $spine_taps {
      set buffer [[lindex $tap 1] getName]
      set inst [$trunk_block findInst [regsub {_net$} $buffer {}]]
      set mean [spine_mean [spine_registers [lindex $tap 1]]]
      if {$mean ne ""} {
        dict set means $inst $mean
      }
      foreach gate [spine_gates [lindex $tap 2]] {
        set mean [spine_mean [spine_registers [[$gate findITerm GCLK] getNet]]]
        if {$mean ne ""} {
          dict set means $gate $mean
        }
      }
    }
    # the target leaves out the latest 2% of the units, gates with trees
    # deeper than the rest
    if {$round == 0} {
      set sorted [lsort -real [dict values $means]]
      set target [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
    } else {
      dict for {inst mean} $means {
        if {[dict exists $counts $inst] && [dict get $counts $inst] > 0} {
          dict set steps $inst [expr {max(5.0, ($mean - [dict get $previous $inst]) / [dict get $counts $inst])}]
        }
      }
    }
    set previous $means
    set counts {}
    set padded 0
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    # In the first round each unit gets pads for 60% of its shortfall, and
    # the rest once its step is measured, since pads cannot be taken out
    # again: with the whole shortfall at an assumed 25 ps a pad,
    # run 57's retune took the units from 806.9-960.3 ps to 942.0-1006.6 ps
    # against a target of 953.7 ps.
    dict for {inst mean} $means {
      if {[dict exists $steps $inst]} {
        set step [dict get $steps $inst]
        set share 1.0
      } else {
        set step [expr {[string match ICG* [[$inst getMaster] getName]] ? 20.0 : 25.0}]
        set share [expr {$round == 0 ? 0.6 : 1.0}]
      }
      dict set counts $inst [expr {max(0, int(round($share * ($target - $mean) / $step)))}]
      incr padded [dict get $counts $inst]
    }
    # after global route the pads are routed before the next round's estimate
    set routed [expr {$::spine_parasitics eq "global_routing" && $padded > 0}]
    if {$routed} {
      global_route -start_incremental
    }
    dict for {inst pads} $counts {
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
      for {set i 0} {$i < $pads} {incr i} {
        spine_pad $input [$inst getLocation]
      }
    }
    if {$routed} {
      detailed_placement
      global_route -end_incremental
    }
    puts [format "spine round %d: %d units, target %.1f ps, means %.1f to %.1f, %d pads added" $round \
      [dict size $means] $target [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] $padded]
    if {!$padded} {
      break
    }
  }
}

