source flow/common.tcl
source flow/held_route.tcl

# corner spacing markers of check_drc on the nets that an ECO route gave
# wires (ECO_NETS, one name a line); any marker fails
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set routed [dict create]
set channel [open $::env(ECO_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  dict set routed $name $net
}
close $channel

set markers [corner_conflicts $routed $::env(ECO_DB) $out/corner_markers.rpt]
if {$markers} {
  fail "$markers corner spacing markers on [dict size $routed] routed nets, see $out/corner_markers.rpt"
}
puts "no corner spacing markers on [dict size $routed] routed nets"
