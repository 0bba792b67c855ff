# The tree is balanced on placement estimates. Against global route's, the
# top's registers came 98 ps later at SS on average and the partition pins
# only 9 to 89 ps later (run 41), so the partitions' outputs reached the
# top's registers early: 2,647 hold endpoints at FF and 2,542 delay cells.
# Each partition's chain therefore gets pads at its head, next to the port,
# until the pin is level with the registers' mean less the partition's own
# insertion, as the tree stage set it.
set retune_block [ord::get_db_block]
set retune_root [[$retune_block findBTerm clk] getNet]
set retune_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

# The spine's taps and gates are balanced again first, on the same
# estimates: their spread grew from 40.4 to 81.7 ps (1% to 99% at SS)
# between the tree and global route in run 41.
set trunk_block $retune_block
set spine_pad_prefix spine_retune_
set spine_parasitics global_routing
source flow/spine.tcl
set spine_taps {}
foreach inst [$retune_block getInsts] {
  if {[regexp {^trunk_spine_[01]+_r$} [$inst getName]]} {
    set gates [$retune_block findInst [regsub {_r$} [$inst getName] _g]]
    if {$gates eq "NULL"} {
      fail "spine tap [$inst getName] has no gate buffer"
    }
    lappend spine_taps [list [lindex [$inst getLocation] 0] [[$inst findITerm Y] getNet] [[$gates findITerm Y] getNet]]
  }
}
if {![llength $spine_taps]} {
  fail "no spine taps found"
}
spine_balance

proc retune_insertion {corner} {
  global part_dir part_view
  set view [open $part_dir/${part_view}_$corner.lib]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> insertion]} {
    fail "no clock insertion in $part_dir/${part_view}_$corner.lib"
  }
  close $view
  return $insertion
}

proc retune_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    fail "no clk arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * [dict get $arrivals clk $corner]}]
}

proc retune_mean {corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend values [expr {1e12 * [dict get $corners $corner]}]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# head of each partition's chain, the buffer on the port's net
set retune_heads {}
foreach inst [$retune_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set head ""
  for {set depth 0} {$depth < 100 && $head eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      fail "clock of [$inst getName] reaches no buffer on the port's net"
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq $retune_root} {
      set head $driver
    }
  }
  if {$head eq ""} {
    fail "clock chain of [$inst getName] is longer than 100 buffers"
  }
  dict set retune_heads [$inst getName] $head
}

set insertion_ss [retune_insertion ss]
set insertion_ff [retune_insertion ff]
set step 20.0
set previous {}
set added {}
set retune_pads 0
for {set round 0} {$round < 4} {incr round} {
  sta::worst_slack_cmd max
  set target [expr {[retune_mean ss] - $insertion_ss}]
  set target_ff [expr {[retune_mean ff] - $insertion_ff}]
  set line [format "trunk retune round %d: pin target %.1f ps at SS (%.1f at FF)," $round $target $target_ff]
  set arrivals {}
  dict for {name head} $retune_heads {
    set pin [get_pins $name/clk]
    dict set arrivals $name [retune_arrival $pin ss]
    append line [format " %s %.1f (%.1f)" $name [dict get $arrivals $name] [retune_arrival $pin ff]]
  }
  puts $line

  # pad delay as measured on the last round's pads
  if {[dict size $added]} {
    set measured {}
    dict for {name count} $added {
      lappend measured [expr {([dict get $arrivals $name] - [dict get $previous $name]) / $count}]
    }
    set step [expr {max(5.0, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
  }

  set added {}
  dict for {name head} $retune_heads {
    set pads [expr {int(($target - [dict get $arrivals $name]) / $step)}]
    if {$pads > 0} {
      dict set added $name $pads
    }
  }
  if {![dict size $added]} {
    break
  }
  set previous $arrivals
  global_route -start_incremental
  dict for {name pads} $added {
    set head [dict get $retune_heads $name]
    for {set i 0} {$i < $pads} {incr i} {
      set pad [odb::dbInst_create $retune_block $retune_master trunk_retune_[incr retune_pads]]
      set feed [odb::dbNet_create $retune_block trunk_retune_${retune_pads}_net]
      $feed setSigType CLOCK
      set input [$head findITerm A]
      $input disconnect
      [$pad findITerm A] connect $retune_root
      [$pad findITerm Y] connect $feed
      $input connect $feed
      $pad setLocation {*}[$head getLocation]
      $pad setPlacementStatus PLACED
      set head $pad
    }
    dict set retune_heads $name $head
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
# The pads' supplies are connected in the final stage, as are repair's
# buffers. Connected here, they left the supply nets among the invalid
# parasitics, and the slew repair that follows stopped on EST-0104 (run 45).
puts "trunk retune: $retune_pads pads, step [format %.1f $step] ps at SS"
