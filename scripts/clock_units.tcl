# clock arrival of each spine unit (a tap's ungated registers, a gate's registers) at SS and FF, as CSV
source flow/common.tcl
read_db $::env(DB)
read_libraries
read_constraints
set_propagated_clock [all_clocks]
set_rc
estimate_parasitics -$::env(PARASITICS)
set trunk_block [ord::get_db_block]
set block $trunk_block
proc trunk_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} { return "" }
  return [expr {1e12 * [dict get $arrivals clk $corner]}]
}
source flow/spine.tcl
proc mean_at {pins corner} {
  set s 0.0; set n 0
  foreach p $pins { set a [trunk_arrival $p $corner]; if {$a ne ""} { set s [expr {$s+$a}]; incr n } }
  if {!$n} { return "" }
  return [expr {$s/$n}]
}
# depth in cells from the clk port to a pin
proc depth {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set n 0
  set net [$iterm getNet]
  while {$n < 200} {
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
    if {$driver eq ""} { break }
    incr n
    set inst [$driver getInst]
    set in [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$in eq "NULL"} { break }
    set net [$in getNet]
  }
  return $n
}
sta::worst_slack_cmd max
set f [open $::env(CSV) w]
puts $f "unit,kind,x,registers,ss,ff,depth"
foreach inst [$block getInsts] {
  if {![regexp {^trunk_spine_[01]+_r$} [$inst getName]]} { continue }
  set gates [$block findInst [regsub {_r$} [$inst getName] _g]]
  set units [list [list [$inst getName] tap [[$inst findITerm Y] getNet]]]
  foreach gate [spine_gates [[$gates findITerm Y] getNet]] {
    lappend units [list [$gate getName] gate [[$gate findITerm GCLK] getNet]]
  }
  foreach u $units {
    lassign $u name kind net
    set pins [spine_registers $net]
    if {![llength $pins]} { continue }
    set d [depth [lindex $pins 0]]
    set x [expr {[lindex [[$block findInst $name] getLocation] 0] / 1000.0}]
    puts $f [format "%s,%s,%.1f,%d,%.1f,%.1f,%d" $name $kind $x [llength $pins] [mean_at $pins ss] [mean_at $pins ff] $d]
  }
}
close $f
puts "units written"
