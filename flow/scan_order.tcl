set order_block [ord::get_db_block]
set order_dbu [$order_block getDbUnitsPerMicron]

proc order_fail {message} {
  puts stderr "Error: scan order: $message"
  exit 1
}

proc order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc order_is_buffer {inst} {
  return [string match {[BH][UB]*} [[$inst getMaster] getName]]
}

# the scan input on a net, looking through buffers that repair put on it
proc order_next_si {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[order_is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc order_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest neighbour from a start point through a list of {item x y}
proc order_tour {items start} {
  set tour {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set distance [order_distance $here [lrange $item 1 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend tour [lindex $item 0]
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $tour
}

# 2-opt on an open tour from start to an end point (none: a free end), on
# the coordinates of items, a list of {name x y}
proc order_improve {tour items start end} {
  set count [llength $tour]
  if {$count < 3} {
    return $tour
  }
  foreach item $items {
    set where([lindex $item 0]) [lrange $item 1 2]
  }
  for {set pass 0} {$pass < 40} {incr pass} {
    set better 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set before [expr {$i == 0 ? $start : $where([lindex $tour [expr {$i - 1}]])}]
      set first $where([lindex $tour $i])
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set second $where([lindex $tour $j])
        if {$j == $count - 1} {
          if {[llength $end]} {
            set gain [expr {[order_distance $before $first] + [order_distance $second $end]
              - [order_distance $before $second] - [order_distance $first $end]}]
          } else {
            set gain [expr {[order_distance $before $first] - [order_distance $before $second]}]
          }
        } else {
          set after $where([lindex $tour [expr {$j + 1}]])
          set gain [expr {[order_distance $before $first] + [order_distance $second $after]
            - [order_distance $before $second] - [order_distance $first $after]}]
        }
        if {$gain > 1e-6} {
          set tour [concat [lrange $tour 0 [expr {$i - 1}]] [lreverse [lrange $tour $i $j]] [lrange $tour [expr {$j + 1}] end]]
          set first $where([lindex $tour $i])
          set better 1
        }
      }
    }
    if {!$better} {
      break
    }
  }
  return $tour
}

# Each chain keeps its flops, its ends and its first and last nets, and is
# stitched again by leaf clock net: the flops of one leaf in a row, the leaves
# in nearest order. Shift hold between flops of one leaf then needs no delay
# cells, where the placement order crossed leaves at every few flops.
set order_report [open $out/scan_order.txt w]
set order_chains [dict create]
set order_links 0
set order_crossings_before 0
set order_crossings_after 0
set order_longest 0.0
foreach bterm [$order_block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set head [$bterm getNet]
  if {$head eq "NULL"} {
    continue
  }

  # walk the chain as stitched
  set flops {}
  set net $head
  set head_net ""
  while {1} {
    set loads [order_next_si $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      order_fail "net [$net getName] feeds [llength $loads] scan inputs"
    }
    set si [lindex $loads 0]
    if {$head_net eq ""} {
      set head_net [$si getNet]
    }
    set inst [$si getInst]
    if {[lsearch -exact $flops $inst] >= 0} {
      order_fail "chain of scan_in\[$bit\] loops at [$inst getName]"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      order_fail "[$inst getName] has no output net"
    }
  }
  if {[llength $flops] < 2} {
    continue
  }

  # the load that carries the last flop's output on to scan_out, through
  # the repeaters that repair put on a long way to the port
  set tail ""
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      set tail $port
    }
  }
  foreach iterm [$net getITerms] {
    if {$tail ne "" || ![$iterm isInputSignal] || ![order_is_buffer [$iterm getInst]]} {
      continue
    }
    set queue [list [[[$iterm getInst] findITerm Y] getNet]]
    for {set depth 0} {$depth < 50 && [llength $queue]} {incr depth} {
      set queue [lassign $queue output]
      if {$output eq "NULL"} {
        continue
      }
      foreach port [$output getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          set tail $iterm
        }
      }
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [order_is_buffer [$load getInst]]} {
          lappend queue [[[$load getInst] findITerm Y] getNet]
        }
      }
    }
  }
  if {$tail eq ""} {
    order_fail "chain of scan_in\[$bit\] reaches no scan output"
  }
  set last [lindex $flops end]

  # leaves in nearest order from the chain's first flop
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr order_crossings_before
    }
    set previous $leaf
  }
  set points {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [order_centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    lappend points [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  # Leaves in nearest order from the chain's first flop, the last flop's
  # leaf at the end, then 2-opt. The nearest-neighbour tour alone left its
  # stragglers for the end, hops of up to 752 um across the band that were
  # timed at the functional clock and drew 28 repeaters (run 41).
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  set end_point {}
  foreach point $points {
    if {[lindex $point 0] eq $last_leaf} {
      set end_point [lrange $point 1 2]
    }
  }
  set others [lsearch -all -inline -not -exact -index 0 $points $last_leaf]
  set here [order_centre [lindex $flops 0]]
  set leaf_order [order_improve [order_tour $others $here] $points $here $end_point]
  lappend leaf_order $last_leaf
  set order {}
  set index 0
  foreach leaf $leaf_order {
    incr index
    set items {}
    foreach inst [dict get $leaves $leaf] {
      if {$inst ne $last} {
        lappend items [concat [list $inst] [order_centre $inst]]
      }
    }
    if {$leaf eq $last_leaf} {
      set exit [order_centre $last]
    } else {
      set next [lindex $leaf_order $index]
      set exit [lrange [lsearch -inline -exact -index 0 $points $next] 1 2]
    }
    set members [order_improve [order_tour $items $here] $items $here $exit]
    if {[llength $members]} {
      set here [order_centre [lindex $members end]]
    }
    lappend order {*}$members
  }

  # the old last flop stays last, so no chain ends on a synchronizer
  lappend order $last

  # longest hop
  set longest 0.0
  set previous_point [order_centre [lindex $order 0]]
  foreach inst [lrange $order 1 end] {
    set point [order_centre $inst]
    set longest [expr {max($longest, [order_distance $previous_point $point] / $order_dbu)}]
    set previous_point $point
  }
  set order_longest [expr {max($order_longest, $longest)}]

  # links again
  set source $head_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
    incr order_links
  }
  if {$source ne $net} {
    order_fail "chain of scan_in\[$bit\] ends on another net"
  }

  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr order_crossings_after
    }
    set previous $leaf
  }
  puts $order_report [format "chain scan_in\[%s\] %d flops, %d leaf nets, longest hop %.1f um" $bit [llength $order] [dict size $leaves] $longest]
  dict set order_chains $bit $order
}
close $order_report

# the chain list again, in the new order, for the shift simulation
set channel [open $out/scan_chains.txt]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set channel [open $out/scan_chains.txt w]
set keep 1
foreach line $lines {
  if {[regexp {^chain \S+ \S+ scan_in\[([0-9]+)\]} $line -> bit]} {
    puts $channel $line
    set keep [expr {![dict exists $order_chains $bit]}]
    if {!$keep} {
      foreach inst [dict get $order_chains $bit] {
        puts $channel "  [string map {\\ {}} [$inst getName]]"
      }
    }
  } elseif {$keep} {
    puts $channel $line
  }
}
close $channel
puts "scan order: $order_links links, leaf changes along the chains $order_crossings_before before and $order_crossings_after after"
puts [format "scan order: longest hop %.1f um" $order_longest]
