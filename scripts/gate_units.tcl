source flow/common.tcl

read_db $::env(DB)
read_libraries
set ::clock_tree_built [expr {[info exists ::env(BUILT)] && $::env(BUILT)}]
read_constraints
set_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers below a gate's output, through buffers, with the depth of each
proc gate_registers {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        lappend found [list $inst $depth]
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# gates on pclk are listed with the arrival of pclk
proc arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock {clk pclk} {
    if {[dict exists $arrivals $clock $corner]} {
      return [expr {1e12 * [dict get $arrivals $clock $corner]}]
    }
  }
  return ""
}

set channel [open $::env(REPORT) w]
puts $channel [format "%-48s %5s %7s %7s %7s %7s %7s %5s %8s %8s %8s %8s" \
  gate sinks x0 y0 x1 y1 span depth clk_ss mean_ss max_ss ena_ss]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    fail "[$inst getName]: GCLK is not connected"
  }
  set sinks [gate_registers $output]
  if {![llength $sinks]} {
    fail "[$inst getName]: no register below the gate"
  }
  set xs {}
  set ys {}
  set depth 0
  foreach sink $sinks {
    lassign [centre [lindex $sink 0]] x y
    lappend xs $x
    lappend ys $y
    set depth [expr {max($depth, [lindex $sink 1])}]
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
  set clock_ss "-"
  set mean_ss "-"
  set max_ss "-"
  set enable_ss "-"
  if {$::clock_tree_built} {
    set values {}
    foreach sink $sinks {
      set pin [get_pins [[lindex $sink 0] getName]/CLK]
      set value [arrival $pin ss]
      if {$value eq ""} {
        fail "[[lindex $sink 0] getName]: no clock arrival"
      }
      lappend values $value
    }
    set clock_ss [format %.1f [arrival [get_pins [$inst getName]/CLK] ss]]
    set mean_ss [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    set max_ss [format %.1f [tcl::mathfunc::max {*}$values]]
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {[string is double -strict $slack]} {
      set enable_ss [format %.1f $slack]
    }
  }
  puts $channel [format "%-48s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %5d %8s %8s %8s %8s" [$inst getName] \
    [llength $sinks] $x0 $y0 $x1 $y1 [expr {$x1 - $x0 + $y1 - $y0}] $depth $clock_ss $mean_ss $max_ss $enable_ss]
}

# registers later than LATE ps at SS, by the gate above them
if {$::clock_tree_built} {
  set late [expr {[info exists ::env(LATE)] ? $::env(LATE) : 835.0}]
  set owner {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach sink [gate_registers [[$inst findITerm GCLK] getNet]] {
        dict set owner [[lindex $sink 0] getName] [$inst getName]
      }
    }
  }
  set counts {}
  set total 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {1e12 * [dict get $corners ss] > $late} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set unit [expr {[dict exists $owner [$inst getName]] ? [dict get $owner [$inst getName]] : "ungated"}]
      dict incr counts $unit
      incr total
    }
  }
  puts $channel [format "\nfunctional setup (scan_en at 0): worst %.1f ps, total %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $channel "registers later than $late ps at SS: $total"
  dict for {unit count} $counts {
    puts $channel [format "  %-48s %5d" $unit $count]
  }
}
close $channel
puts "gate units: $gates gates written to $::env(REPORT)"
