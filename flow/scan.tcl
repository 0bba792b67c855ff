set ::scan_block [ord::get_db_block]
set scan_limit 1000
set scan_enable scan_en
set scan_chain_file $::env(OUT)/scan_chains.txt

# flops of a synchronizer may stand anywhere in a chain but last
set scan_sync_patterns {*_sync/*}

proc scan_fail {message} {
  puts stderr "Error: scan: $message"
  exit 1
}

proc scan_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a flop, through clock gates, buffers and inverters
proc scan_domain {net} {
  if {[dict exists $::scan_domains [$net getName]]} {
    return [dict get $::scan_domains [$net getName]]
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set domain [$bterm getName]
    }
  }
  if {$domain eq ""} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      scan_fail "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set domain [scan_domain [[$inst findITerm CLK] getNet]]
    } elseif {[llength $inputs] == 1} {
      set domain [scan_domain [[lindex $inputs 0] getNet]]
    } else {
      scan_fail "clock net [$net getName] is driven by [$inst getName], which is no buffer or clock gate"
    }
  }
  dict set ::scan_domains [$net getName] $domain
  return $domain
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set scan_enable_term [$::scan_block findBTerm $scan_enable]
if {$scan_enable_term eq "NULL" || [$scan_enable_term getNet] eq "NULL"} {
  scan_fail "no port $scan_enable"
}
set scan_enable_net [$scan_enable_term getNet]

# flops to their scan twins, same drive and threshold
set scan_swapped 0
foreach inst [$::scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(.*)$} $master -> drive suffix]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    scan_fail "no scan twin for $master"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $::scan_block $twin scan_swap]
  $scan_inst setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr scan_swapped
}
foreach inst [$::scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    scan_fail "[$inst getName] is a $master, which has no scan twin"
  }
}

# test enable of every clock gate
set scan_gates 0
foreach inst [$::scan_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable_net
    incr scan_gates
  }
}

# scan flops by clock domain
set ::scan_domains [dict create]
set scan_flops [dict create]
foreach inst [$::scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    scan_fail "[$inst getName] has no clock"
  }
  dict lappend scan_flops [scan_domain $clock] $inst
}

# free scan ports, inputs that nothing reads and outputs that no block drives
set scan_inputs {}
set scan_outputs {}
foreach bterm [$::scan_block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> kind bit]} {
    continue
  }
  set net [$bterm getNet]
  set free 1
  if {$net ne "NULL" && $kind eq "in"} {
    if {[llength [$net getITerms]]} {
      set free 0
    }
  } elseif {$net ne "NULL"} {
    # timing-driven placement can buffer a block's scan output on its way
    # to the port
    while {1} {
      set driver [scan_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[$inst isBlock]} {
        set free 0
        break
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  if {$free && $kind eq "in"} {
    lappend scan_inputs [list $bit $bterm]
  } elseif {$free} {
    lappend scan_outputs [list $bit $bterm]
  }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
set scan_outputs [lsort -integer -index 0 $scan_outputs]
if {[llength $scan_inputs] == 0 || [llength $scan_inputs] != [llength $scan_outputs]} {
  scan_fail "[llength $scan_inputs] free scan inputs and [llength $scan_outputs] free scan outputs"
}
set scan_chains [llength $scan_inputs]

# origin of the fan, the middle of the free scan pins
set pin_x 0.0
set pin_y 0.0
set pins 0
foreach entry [concat $scan_inputs $scan_outputs] {
  foreach bpin [[lindex $entry 1] getBPins] {
    set box [$bpin getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pins
  }
}
if {$pins == 0} {
  scan_fail "the scan pins are not placed"
}
set pin_x [expr {$pin_x / $pins}]
set pin_y [expr {$pin_y / $pins}]

# chains to domains by their share of the flops, at least one each
set scan_total 0
dict for {domain flops} $scan_flops {
  incr scan_total [llength $flops]
}
if {[dict size $scan_flops] > $scan_chains} {
  scan_fail "[dict size $scan_flops] clock domains for $scan_chains chains"
}
set scan_split [dict create]
set given 0
dict for {domain flops} $scan_flops {
  set share [expr {max(1, int(double($scan_chains) * [llength $flops] / $scan_total))}]
  dict set scan_split $domain $share
  incr given $share
}
while {$given < $scan_chains} {
  set best ""
  dict for {domain flops} $scan_flops {
    set load [expr {double([llength $flops]) / [dict get $scan_split $domain]}]
    if {$best eq "" || $load > $best_load} {
      set best $domain
      set best_load $load
    }
  }
  dict incr scan_split $best
  incr given
}

# Chains fan out from the scan pins. Each takes a wedge of its domain's
# flops by angle, runs outward through one half of the wedge and back
# through the other, so that both its ends lie near the pins. Within a half
# the flops are taken in rings of 3 um, alternately clockwise and back.
set ring [expr {3.0 * [$::scan_block getDbUnitsPerMicron]}]
set scan_order {}
dict for {domain flops} $scan_flops {
  set points {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set dx [expr {$x - $pin_x}]
    set dy [expr {$y - $pin_y}]
    lappend points [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
  }
  set points [lsort -real -index 1 $points]
  set count [dict get $scan_split $domain]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set left [expr {$count - $chain}]
    set size [expr {([llength $points] - $start + $left - 1) / $left}]
    set wedge [lrange $points $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {([llength $wedge] + 1) / 2}]
    set order {}
    foreach part [list [lrange $wedge 0 [expr {$half - 1}]] [lrange $wedge $half end]] outward {1 0} {
      set rings [dict create]
      foreach point $part {
        dict lappend rings [expr {int([lindex $point 2] / $ring)}] $point
      }
      set keys [lsort -integer [dict keys $rings]]
      if {!$outward} {
        set keys [lreverse $keys]
      }
      set turn 0
      foreach key $keys {
        set members [lsort -real -index 1 [dict get $rings $key]]
        if {$turn} {
          set members [lreverse $members]
        }
        set turn [expr {!$turn}]
        foreach point $members {
          lappend order [lindex $point 0]
        }
      }
    }
    lappend scan_order [list $domain $order]
  }
}

# no chain ends on a synchronizer
set ordered {}
foreach entry $scan_order {
  lassign $entry domain order
  set last ""
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    set name [scan_name [lindex $order $position]]
    set sync 0
    foreach pattern $scan_sync_patterns {
      if {[string match $pattern $name]} {
        set sync 1
      }
    }
    if {!$sync} {
      set last $position
      break
    }
  }
  if {$last eq ""} {
    scan_fail "a chain of $domain holds synchronizer flops only"
  }
  lappend ordered [list $domain [concat [lreplace $order $last $last] [list [lindex $order $last]]]]
}

# links from QN to the next SI, so every stage inverts
set channel [open $scan_chain_file w]
set index 0
set lengths {}
foreach entry $ordered {
  lassign $entry domain order
  lassign [lindex $scan_inputs $index] in_bit in_term
  lassign [lindex $scan_outputs $index] out_bit out_term
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $::scan_block scan_in_$in_bit]
    $in_term connect $previous
  }
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set se [$inst findITerm SE]
    $se disconnect
    $se connect $scan_enable_net
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::scan_block scan_${index}_$position]
      $qn connect $previous
    }
    incr position
  }

  # the RTL ties scan_out low, through a buffer or straight from a tie cell
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    set driver [scan_driver $old]
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 && $driver ne ""} {
      set master [[[$driver getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match TIE* $master]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    }
  }
  $out_term connect $previous

  puts $channel "chain $index $domain scan_in\[$in_bit\] scan_out\[$out_bit\] [llength $order]"
  foreach inst $order {
    puts $channel "  [scan_name $inst]"
  }
  lappend lengths [llength $order]
  incr index
}
close $channel

# tie cells that drive nothing any more
set scan_ties 0
foreach inst [$::scan_block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr scan_ties
  }
}

# supplies of the new flops
global_connect

puts "scan: $scan_swapped flops swapped, $scan_gates clock gates enabled, $scan_ties tie cells removed"
dict for {domain count} $scan_split {
  puts "scan: $domain [llength [dict get $scan_flops $domain]] flops in $count chains"
}
puts "scan: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, list in $scan_chain_file"
if {[tcl::mathfunc::max {*}$lengths] > $scan_limit} {
  puts "Warning: scan: chains are longer than $scan_limit flops"
}
