proc take_out_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box x0 y0 x1 y1} {
  if {$box eq ""} {
    return [list $x0 $y0 $x1 $y1]
  }
  lassign $box bx0 by0 bx1 by1
  return [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
}

proc pin_box {net} {
  set box ""
  foreach iterm [$net getITerms] {
    set b [[$iterm getInst] getBBox]
    set box [grow $box [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  foreach bterm [$net getBTerms] {
    set b [$bterm getBBox]
    set box [grow $box [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  return $box
}

# one window for each changed net: its guides and pins, 3 um wider all round
proc change_windows {changed} {
  set margin [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set windows {}
  dict for {name net} $changed {
    set window [pin_box $net]
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      set window [grow $window [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    if {$window eq ""} {
      continue
    }
    lassign $window x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  return $windows
}

# On the whole routed partition the detailed router passed 16 GB in its
# first iteration (run 28). Every other signal net is therefore held as a
# special net while it runs: its wire and guides are set aside, and its
# shapes inside the changed nets' windows stand in as special wiring, which
# the router reads as fixed. Special nets are not routed, but their guides
# stop the router (DRT-0218).
proc hold_others {changed} {
  set block [ord::get_db_block]
  set windows [change_windows $changed]
  set area 0.0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }

  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held {}
  set ::held_guides [dict create]
  set ::held_wires [dict create]
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]

    # every shape of the wire first, then those inside a window that the
    # wire's extent reaches
    set shapes {}
    set extent ""
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          set extent [grow $extent {*}$box]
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
            lappend shapes [list [$shape getTechLayer] {*}$box]
          }
        }
      }
    }
    set near {}
    if {$extent ne ""} {
      foreach window $windows {
        if {[overlaps $extent $window]} {
          lappend near $window
        }
      }
    }
    set kept {}
    if {[llength $near]} {
      foreach shape $shapes {
        foreach window $near {
          if {[overlaps [lrange $shape 1 4] $window]} {
            lappend kept $shape
            break
          }
        }
      }
    }

    if {$wire ne "NULL"} {
      dict set ::held_wires [$net getName] [list $wire [$wire length]]
      $wire detach
    }
    set guides {}
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax] \
        [$guide isCongested]]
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
  set dbu [$block getDbUnitsPerMicron]
  puts [format "held %d nets, %d shapes in %d windows of %.1f um2 in all" [expr {[llength $held] / 2}] $boxes \
    [llength $windows] [expr {$area / $dbu / $dbu}]]
  return $held
}

# every held net gets its own wire and guides back
proc release_held {held} {
  set altered {}
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach guide [dict get $::held_guides [$net getName]] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    if {$wire ne "NULL"} {
      $wire attach $net
      if {[list [$net getWire] [[$net getWire] length]] ne [dict get $::held_wires [$net getName]]} {
        lappend altered [$net getName]
      }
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
# route fails on any violation left, any changed net without wires and any
# held net that comes back with another wire.
proc route_changes_in_detail {changed report} {
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  set held [hold_others $changed]
  clear_pin_access
  detailed_route -output_drc $report -verbose 1
  set altered [release_held $held]
  if {[llength $altered]} {
    fail "[llength $altered] held nets came back with other wires: [lrange $altered 0 9]"
  }
  puts "held nets back with their own wires: [dict size $::held_wires]"

  if {![file exists $report]} {
    fail "the router wrote no violation report"
  }
  set channel [open $report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "router violations: $markers"
  if {$markers} {
    fail "$markers router violations left, see $report"
  }

  set unrouted {}
  dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    fail "[llength $unrouted] changed nets without wires: [lrange $unrouted 0 9]"
  }
  if {[llength [$block getInsts]] != $instances} {
    fail "the instance count changed from $instances to [llength [$block getInsts]]"
  }
  puts "changed nets routed: [dict size $changed]"
}
