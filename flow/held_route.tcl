proc take_out_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Windows round every guide and pin of the changed nets, 3 um wider all
# round, filed by 10 um bins. A window for each whole net covered more than
# the partition's area on run 31's repair, whose changed nets include scan
# and clock nets that cross the block, and the router passed 14 GB.
proc change_windows {changed} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {3 * $dbu}]
  set ::window_bin [expr {10 * $dbu}]
  set ::windows [dict create]
  set count 0
  set area 0.0
  dict for {name net} $changed {
    set boxes {}
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach b $boxes {
      set window [list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] \
        [expr {[$b xMax] + $margin}] [expr {[$b yMax] + $margin}]]
      foreach key [bins $window] {
        dict lappend ::windows $key $window
      }
      incr count
      lassign $window x0 y0 x1 y1
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  return [list $count [expr {$area / $dbu / $dbu}]]
}

proc bins {box} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set i [expr {$x0 / $::window_bin}]} {$i <= $x1 / $::window_bin} {incr i} {
    for {set j [expr {$y0 / $::window_bin}]} {$j <= $y1 / $::window_bin} {incr j} {
      lappend keys "$i $j"
    }
  }
  return $keys
}

proc in_window {box} {
  lassign $box x0 y0 x1 y1
  foreach key [bins $box] {
    if {![dict exists $::windows $key]} {
      continue
    }
    foreach window [dict get $::windows $key] {
      lassign $window wx0 wy0 wx1 wy1
      if {$x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1} {
        return 1
      }
    }
  }
  return 0
}

# whether every corner of a box lies inside a window
proc covered {box} {
  lassign $box x0 y0 x1 y1
  foreach {x y} [list $x0 $y0 $x0 $y1 $x1 $y0 $x1 $y1] {
    if {![in_window [list $x $y $x $y]]} {
      return 0
    }
  }
  return 1
}

# the shapes of a wire as layer and box, vias by their layers' boxes
set wire_paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set wire_path_shape [odb::new_dbWirePathShape]

proc wire_shapes {wire} {
  global wire_paths wire_path wire_path_shape
  set shapes {}
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_path_shape]} {
      set shape [$wire_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        foreach part [$via getBoxes] {
          lappend shapes [list [$part getTechLayer] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
            [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# On the whole routed partition the detailed router passed 16 GB in its
# first iteration (run 28). Every other signal net is therefore held as a
# special net while it runs: its wire and guides are set aside, and its
# shapes inside the changed nets' windows stand in as special wiring, which
# the router reads as fixed. Special nets are not routed, but their guides
# stop the router (DRT-0218).
proc hold_others {changed} {
  set block [ord::get_db_block]
  lassign [change_windows $changed] windows area
  set held {}
  set ::held_guides [dict create]
  set ::held_wires [dict create]
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set kept {}
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        if {[in_window [lrange $shape 1 4]]} {
          lappend kept $shape
        }
      }
      dict set ::held_wires [$net getName] [list $wire [$wire length]]
      $wire detach
    }
    set guides {}
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set ::held_guides [$net getName] $guides
    $net clearGuides
    $net setSpecial
    if {[llength $kept]} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape $kept {
        lassign $shape layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        incr boxes
      }
    }
    lappend held $net $wire
  }
  puts [format "held %d nets, %d shapes in %d windows of %.1f um2 in all" [expr {[llength $held] / 2}] $boxes \
    $windows $area]
  return $held
}

# Every held net gets its own wire and guides back. A wire that the router
# gave a held net would be replaced unseen as the held one is attached, so
# it is looked for first.
proc release_held {held} {
  set altered {}
  foreach {net wire} $held {
    set added [expr {[$net getWire] ne "NULL"}]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach guide [dict get $::held_guides [$net getName]] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper on_term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $on_term
    }
    if {$wire ne "NULL"} {
      $wire attach $net
      if {[list [$net getWire] [[$net getWire] length]] ne [dict get $::held_wires [$net getName]]} {
        set added 1
      }
    }
    if {$added} {
      lappend altered [$net getName]
    }
  }
  return $altered
}

# A routed database holds the original route's pin access catalog, which
# new cells and fillers lack; the detailed router then crashes in
# dbITerm::setAccessPoint as it writes its own catalog after routing. The
# catalog is cleared so that pin access is computed afresh for every cell.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set indices [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPinAccessIdx] >= 0} {
      dict set indices [$inst getPinAccessIdx] 1
      $inst setPinAccessIdx -1
    }
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach index [dict keys $indices] {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# The changed nets lose their wires, and every other wire is held aside
# while the incremental global route runs, since it takes the wires off any
# net that it routes again. global_route -start_incremental must have run
# before the changes.
proc route_changes_globally {changed} {
  dict for {name net} $changed {
    take_out_wire $net
  }
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      $wire detach
      lappend kept $net $wire
    }
  }
  global_route -end_incremental
  foreach {net wire} $kept {
    $wire attach $net
  }
}

# Only the changed nets are routed in detail, with the others held. The
# router keeps its design between calls in one session, so a route with
# violations left is taken up again in a session of its own (the ECO
# stage's rounds): a second route in the same session stopped with DRT-0218
# on every net that the first had held.
proc route_round {changed report iterations} {
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  set held [hold_others $changed]
  clear_pin_access
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  set altered [release_held $held]
  if {[llength $altered]} {
    fail "[llength $altered] held nets came back with other wires: [lrange $altered 0 9]"
  }
  puts "held nets back with their own wires: [dict size $::held_wires]"
  if {[llength [$block getInsts]] != $instances} {
    fail "the instance count changed from $instances to [llength [$block getInsts]]"
  }
  check_changed_wires $changed
  return [router_violations $report]
}

proc route_changes_in_detail {changed report} {
  set markers [route_round $changed $report 64]
  if {$markers} {
    fail "$markers router violations left, see $report"
  }
}

proc router_violations {report} {
  if {![file exists $report]} {
    fail "the router wrote no violation report"
  }
  set channel [open $report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "router violations: $markers"
  return $markers
}

# The route fails on any violation left and any changed net without wires.
# Shapes of other nets outside the windows were not seen by the router, so
# a changed net's wire must also stay inside them.
proc check_changed_routes {changed report} {
  set markers [router_violations $report]
  if {$markers} {
    fail "$markers router violations left, see $report"
  }
  check_changed_wires $changed
}

proc check_changed_wires {changed} {
  set unrouted {}
  set outside {}
  dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
      }
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      if {![covered [lrange $shape 1 4]]} {
        lappend outside $name
        break
      }
    }
  }
  if {[llength $unrouted]} {
    fail "[llength $unrouted] changed nets without wires: [lrange $unrouted 0 9]"
  }
  if {[llength $outside]} {
    fail "[llength $outside] changed nets routed outside their held windows: [lrange $outside 0 9]"
  }
  puts "changed nets routed: [dict size $changed]"
}

# Nets to route in the next round: every signal net among the sources of a
# violation, and every changed net with a shape within 1 um of one.
proc violation_nets {report changed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set nets [dict create]
  set boxes {}
  foreach line $lines {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          fail "no net $name of a violation in $report"
        }
        if {![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
  }
  if {![dict size $nets] || ![llength $boxes]} {
    fail "no nets or boxes read from the violations in $report"
  }
  set reach $dbu
  dict for {name net} $changed {
    if {[dict exists $nets $name] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape layer sx0 sy0 sx1 sy1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$sx0 < $x1 + $reach && $x0 - $reach < $sx1 && $sy0 < $y1 + $reach && $y0 - $reach < $sy1} {
          dict set nets $name $net
          break
        }
      }
      if {[dict exists $nets $name]} {
        break
      }
    }
  }
  return $nets
}

# Nets routed before get new guides from an incremental global route, which
# takes up a net once one of its pins is connected afresh.
# global_route -start_incremental must have run before.
proc reroute_globally {nets} {
  dict for {name net} $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      fail "net $name has no instance pin for the global router to take it up"
    }
    set inst [$iterm getInst]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $fixed
  }
  route_changes_globally $nets
}

# The router checks no corner spacing between the nets that it routes and
# the held special wiring (run 32: 26 corner spacing markers on M2 and M3 in
# sign-off after a clean route). After a round, every place where a routed
# shape and another net's shape face each other diagonally within 40 nm on
# M2 or M3 is checked by check_drc in a session of its own, on the round's
# database with every net regular. The rule is 20 nm, but check_drc flagged
# corners 18 nm by 26 nm apart on run 32, so the search reaches further.
set corner_layers {M2 M3}
set corner_reach 0.040

proc signal_shapes {net layers} {
  set shapes {}
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      set name [[lindex $shape 0] getName]
      if {$name in $layers} {
        lappend shapes [lreplace $shape 0 0 $name]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {$name in $layers} {
          lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set dx [expr {[$box xMin] - [[$via getBBox] xMin]}]
      set dy [expr {[$box yMin] - [[$via getBBox] yMin]}]
      foreach part [$via getBoxes] {
        set name [[$part getTechLayer] getName]
        if {$name in $layers} {
          lappend shapes [list $name [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
            [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
        }
      }
    }
  }
  return $shapes
}

# Places where a routed shape and another net's shape face each other
# diagonally within the reach, edges in line included, as the router counts
# them, 1 um round each and gathered by 10 um bin.
# Every check_drc call reads the whole design again (about 3 s), and the
# whole partition in one call passed 17 GB.
proc corner_places {routed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin $dbu
  set reach [expr {round($::corner_reach * $dbu)}]
  set group [expr {10 * $dbu}]

  set bins [dict create]
  dict for {name net} $routed {
    foreach shape [signal_shapes $net $::corner_layers] {
      lassign $shape layer x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          dict lappend bins "$layer $i $j" [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }

  set places [dict create]
  foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]]} {
      continue
    }
    foreach shape [signal_shapes $net $::corner_layers] {
      lassign $shape layer x0 y0 x1 y1
      for {set i [expr {($x0 - $reach) / $bin}]} {$i <= ($x1 + $reach) / $bin} {incr i} {
        for {set j [expr {($y0 - $reach) / $bin}]} {$j <= ($y1 + $reach) / $bin} {incr j} {
          if {![dict exists $bins "$layer $i $j"]} {
            continue
          }
          foreach near [dict get $bins "$layer $i $j"] {
            lassign $near rx0 ry0 rx1 ry1
            set gx [expr {max($rx0 - $x1, $x0 - $rx1)}]
            set gy [expr {max($ry0 - $y1, $y0 - $ry1)}]
            if {$gx >= 0 && $gy >= 0 && $gx + $gy > 0 && $gx < $reach && $gy < $reach} {
              set x [expr {$rx0 >= $x1 ? $x1 : $x0}]
              set y [expr {$ry0 >= $y1 ? $y1 : $y0}]
              set key [list [expr {$x / $group}] [expr {$y / $group}]]
              set box [list [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] [expr {$y + $dbu}]]
              if {[dict exists $places $key]} {
                lassign [dict get $places $key] bx0 by0 bx1 by1
                set box [list [expr {min($bx0, $x - $dbu)}] [expr {min($by0, $y - $dbu)}] \
                  [expr {max($bx1, $x + $dbu)}] [expr {max($by1, $y + $dbu)}]]
              }
              dict set places $key $box
            }
          }
        }
      }
    }
  }
  return [dict values $places]
}

# Markers of check_drc at those places that name a routed net are kept, in
# the router's report format so that the next round reads them. Markers
# between two other nets were there before the ECO and are left to sign-off.
proc corner_conflicts {routed database report} {
  set places [corner_places $routed]
  set boxes $report.boxes
  set channel [open $boxes w]
  puts $channel [join $places "\n"]
  close $channel
  set found $report.all
  file delete $found
  if {[llength $places]} {
    exec env CHECK_DB=$database CHECK_BOXES=$boxes CHECK_REPORT=$found \
      openroad -no_init -exit -threads $::env(THREADS) flow/corner_check.tcl >@ stdout 2>@ stderr
  } else {
    close [open $found w]
  }
  if {![file exists $found]} {
    fail "check_drc wrote no report for the corner places in $boxes"
  }

  set channel [open $found]
  set text [read $channel]
  close $channel
  set kept [dict create]
  foreach {match type sources box} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*(bbox = .*)$} $text] {
    set ours 0
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [dict exists $routed [$net getName]]} {
        set ours 1
      }
    }
    if {$ours} {
      dict set kept "$type $box" "violation type: $type\n  srcs: $sources\n  $box"
    }
  }
  if {[regexp -all -line {^violation type} $text] != [regexp -all -line {^\s*bbox = } $text]} {
    fail "unread lines in $found"
  }
  set channel [open $report w]
  puts $channel [join [dict values $kept] "\n"]
  close $channel
  puts "corner places checked: [llength $places], markers on routed nets: [dict size $kept]"
  return [dict size $kept]
}
