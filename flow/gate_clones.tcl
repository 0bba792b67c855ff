set clone_block [ord::get_db_block]
set clone_dbu [$clone_block getDbUnitsPerMicron]

# A gate's registers are split into groups of at most clone_span um
# half-perimeter and clone_sinks registers, and each group but one gets a copy
# of the gate. The tree builder gave a single gate over 438 um of registers a
# tree five buffers deep, 215 ps from its clock pin to the registers' mean at
# SS, where gates within 60 um and 64 registers took two (run 34).
set clone_span 60.0
set clone_sinks 64
set clone_families {}

proc clone_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clone_extent {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

# groups along the longer side of the gate's registers, each closed when the
# next register would take it over a limit
proc clone_groups {members} {
  global clone_span clone_sinks clone_dbu
  lassign [clone_extent $members] dx dy
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $members]
  set groups {}
  set group {}
  foreach member $sorted {
    lassign [clone_extent [concat $group [list $member]]] dx dy
    if {[llength $group] && ([llength $group] >= $clone_sinks || $dx + $dy > $clone_span * $clone_dbu)} {
      lappend groups $group
      set group {}
    }
    lappend group $member
  }
  lappend groups $group
  return $groups
}

proc clone_group_centre {group} {
  set count [llength $group]
  set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / $count}]
  return [list $x $y]
}

proc clone_place {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
  $inst setPlacementStatus PLACED
}

# the gate keeps the group nearest to it; each other group moves to a copy
# with the same inputs, and each copy of the gate stands at its group's centre
proc clone_gate {gate} {
  global clone_block clone_families
  set output [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend members [list $iterm {*}[clone_centre [$iterm getInst]]]
    }
  }
  if {![llength $members]} {
    return 0
  }
  set groups [clone_groups $members]
  if {[llength $groups] == 1} {
    return 0
  }

  lassign [clone_centre $gate] gate_x gate_y
  set nearest 0
  set best ""
  set index 0
  foreach group $groups {
    lassign [clone_group_centre $group] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set groups [concat [lrange $groups $nearest $nearest] [lreplace $groups $nearest $nearest]]

  set name [$gate getName]
  set sinks [lmap member $members {[[lindex $member 0] getInst] getName}]
  set copies {}
  clone_place $gate {*}[clone_group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $clone_block [$gate getMaster] ${name}_clone_$index]
    if {$copy eq "NULL"} {
      fail "$name: cannot create its copy ${name}_clone_$index"
    }
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $clone_block [$output getName]_clone_$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    clone_place $copy {*}[clone_group_centre $group]
    lappend copies $copy
  }
  dict set clone_families $name [dict create gate $gate copies $copies sinks $sinks]
  return [llength $copies]
}

# every copy has the gate's cell and its clock, enable and test enable nets,
# and every register of the gate hangs on exactly one member of its family,
# within the limits
proc clone_check {} {
  global clone_families clone_span clone_sinks clone_dbu
  dict for {name family} $clone_families {
    set gate [dict get $family gate]
    set found {}
    foreach member [concat [list $gate] [dict get $family copies]] {
      if {[$member getMaster] ne [$gate getMaster]} {
        fail "[$member getName] is not a [[$gate getMaster] getName]"
      }
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        set copy_net [[$member findITerm $pin] getNet]
        if {$net eq "NULL" || $copy_net ne $net} {
          fail "[$member getName]/$pin is not on the net of $name/$pin"
        }
      }
      set output [[$member findITerm GCLK] getNet]
      if {$output eq "NULL"} {
        fail "[$member getName]/GCLK is not connected"
      }
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [list $iterm {*}[clone_centre [$iterm getInst]]]
          lappend found [[$iterm getInst] getName]
        }
      }
      if {![llength $loads]} {
        fail "[$member getName] drives nothing"
      }
      lassign [clone_extent $loads] dx dy
      if {[llength $loads] > $clone_sinks || $dx + $dy > $clone_span * $clone_dbu} {
        fail [format "%s drives %d loads over %.1f um" [$member getName] [llength $loads] \
          [expr {double($dx + $dy) / $clone_dbu}]]
      }
    }
    if {[lsort $found] ne [lsort [dict get $family sinks]]} {
      fail "$name: its family drives [llength $found] loads, not its own [llength [dict get $family sinks]]"
    }
  }
}

set clone_gates 0
set clone_count 0
set clone_candidates {}
foreach inst [$clone_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend clone_candidates $inst
  }
}
foreach inst $clone_candidates {
  set added [clone_gate $inst]
  if {$added} {
    incr clone_gates
    incr clone_count $added
  }
}
clone_check

set channel [open $out/6_1_cts_gate_clones.rpt w]
puts $channel [format "%-56s %5s %7s %7s %6s" gate loads x y span]
dict for {name family} $clone_families {
  foreach member [concat [list [dict get $family gate]] [dict get $family copies]] {
    set loads [lmap iterm [[[$member findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      list $iterm {*}[clone_centre [$iterm getInst]]
    }]
    lassign [clone_centre $member] x y
    lassign [clone_extent $loads] dx dy
    puts $channel [format "%-56s %5d %7.1f %7.1f %6.1f" [$member getName] [llength $loads] \
      [expr {double($x) / $clone_dbu}] [expr {double($y) / $clone_dbu}] [expr {double($dx + $dy) / $clone_dbu}]]
  }
}
close $channel
puts "gate clones: $clone_count copies of $clone_gates of [llength $clone_candidates] clock gates, groups within $clone_span um and $clone_sinks registers"
