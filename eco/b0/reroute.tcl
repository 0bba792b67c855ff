source flow/common.tcl
source flow/held_route.tcl

# one round of the B0 route: the listed nets routed again with every other
# net held and the blockages so far in place
read_db $::env(ROUND_DB)
set_layers
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set routed [dict create]
set channel [open $::env(ROUND_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  dict set routed $name $net
}
close $channel

set blockages {}
set channel [open $::env(ROUND_BLOCKAGES)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "no layer $name in $::env(ROUND_BLOCKAGES)"
  }
  lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
}
close $channel
puts "routing blockages: [llength $blockages]"

dict for {name net} $routed {
  take_out_wire $net
}
route_changes_in_detail $routed $out/[file rootname [file tail $::env(ROUND_OUT)]]_drc.rpt
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# the corner search reads the round's database in sessions of its own
write_db $::env(ROUND_OUT)
set markers [corner_conflicts $routed $::env(ROUND_OUT) $::env(ROUND_REPORT)]
if {!$markers} {
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog -remove_cells {FILLER*} $out/6_final.v
}
