set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
proc um {value} { return [expr {$value / double($::dbu)}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

set part [[ord::get_db] findMaster ldpc_part]
set part_width [um [$part getWidth]]
set part_height [um [$part getHeight]]

# sizes
set gap 10.0
set halo 1.08
set margin 2.16
set target_utilization 0.55
set growth 1.25
# Run 18's global route overflowed horizontally across the whole band at
# 555 to 600 um, the west edge of the centre cluster, by one or two tracks
# a gcell (595 in all, without the tree's non-default rules), so the band is
# 70 um in place of the planned 55.
set min_band 70.0

# partitions on the M5 pitch, so that their south pins stay on track
set pitch 0.048
set lefts {}
for {set index 0} {$index < 6} {incr index} {
  set x [expr {$margin + $index * ($part_width + $gap)}]
  lappend lefts [expr {ceil($x / $pitch - 1e-9) * $pitch}]
}
set core_width [snap [expr {[lindex $lefts end] + $part_width - $margin}] $site_width]

# the band holds all top logic; it grows from the planned 55 um until the
# cells, with the growth of placement, the tree and repair, fill it to the
# target
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set band_width [expr {$core_width - 5 * $gap}]
set band [expr {max($min_band, $growth * $cell_area / ($target_utilization * $band_width))}]
set core_height [snap [expr {$part_height + $band}] $row_height]
puts [format "band %.1f um for %.1f um2 of cells" $band $cell_area]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, partition %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height $part_width $part_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# partitions in a row along the north edge
set part_bottom [expr {floor(($core_top - $part_height) / $pitch + 1e-9) * $pitch}]
for {set index 0} {$index < 6} {incr index} {
  place_macro -macro_name u_part$index -location [list [lindex $lefts $index] $part_bottom] -orientation R0
}
foreach inst [block_instances] {
  $inst setPlacementStatus FIRM
}

# no standard cells in the channels between partitions, but for repeaters
# in the LLR input's channel west of u_part3 (below)
for {set index 1} {$index < 6} {incr index} {
  set west [expr {[lindex $lefts [expr {$index - 1}]] + $part_width}]
  if {$index != 3} {
    create_blockage -region [list $west [expr {$part_bottom - $halo}] [lindex $lefts $index] $core_top]
  }
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 14

# The LLR input's pins stand on the north edge, about 228 um from their port
# registers in the band, and with no cell sites in the channel between them
# in_ready reached its pin with 701.7 ps of slew (run 28). The channel gets
# rows of its own, with a tap at each end, and a soft blockage, so that global
# placement keeps logic out while legalisation takes the repair's buffers and
# the spare groups that cover them.
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set channel_west [expr {[lindex $lefts 2] + $part_width}]
set channel_east [lindex $lefts 3]
set row_left [expr {round(($core_left + [snap [expr {$channel_west + $halo - $core_left}] $site_width]) * $dbu)}]
set row_right [expr {round(($core_left + floor(($channel_east - $halo - $core_left) / $site_width + 1e-9) * $site_width) * $dbu)}]
set row_sites [expr {($row_right - $row_left) / $site_dbu}]
set orients {}
foreach row [$block getRows] {
  dict set orients [[$row getBBox] yMin] [$row getOrient]
}
set first_y [tcl::mathfunc::min {*}[dict keys $orients]]
set band_rows [dict size $orients]
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set channel_rows 0
for {set index $band_rows} {$first_y + ($index + 1) * $row_dbu <= round($core_top * $dbu)} {incr index} {
  set y [expr {$first_y + $index * $row_dbu}]
  set orient [dict get $orients [expr {$first_y + ($index % 2) * $row_dbu}]]
  odb::dbRow_create $block channel_row_$index $site $row_left $y $orient HORIZONTAL $row_sites $site_dbu
  foreach {side x} [list west $row_left east [expr {$row_right - [$tap getWidth]}]] {
    set inst [odb::dbInst_create $block $tap TAP_channel_${index}_$side]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
  incr channel_rows
}
set soft [odb::dbBlockage_create $block $row_left [expr {round(($part_bottom - $halo) * $dbu)}] $row_right [expr {round($core_top * $dbu)}]]
$soft setSoft
puts [format "LLR input channel: %d rows of %d sites from x %.3f um" $channel_rows $row_sites [expr {$row_left / double($dbu)}]]

# Register arrays. The placer put the shifter stage's destination registers
# towards their destination partitions, so that each source leg ran about
# 600 um to the select at the band's centre and back (run 24, -157.5 ps
# placed), and both side banks west of the centre. Its fence regions made
# the placer diverge (GPL-0304), so the registers are placed here instead,
# firm, in bit order: the shifter stage's at the band's centre with one
# column pair per destination partition, and each side bank under the middle
# partition of its three. Their logic is placed around them.
# The flops become scan flops here, since the spare groups placed around
# them ahead of the scan step would otherwise take the room that the wider
# scan flops need.
proc scan_twin {inst} {
  global block
  if {![regexp {^DFFHQNx([0-9]+)_(.*)$} [[$inst getMaster] getName] -> drive suffix]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a flop with a scan twin"
  }
  set name [$inst getName]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_$suffix] array_swap]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  # scan.tcl stitches the chains later; until then the scan input follows
  # the data input, so that no pin is left unconstrained
  [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
  [$flop findITerm SI] connect [[$flop findITerm D] getNet]
  odb::dbInst_destroy $inst
  $flop rename $name
  return $flop
}
set rows_by_y [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set taps_by_y [dict create]
foreach {y row} [concat {*}$rows_by_y] {
  dict set taps_by_y $y {}
}
foreach inst [$block getInsts] {
  if {[string match TAP* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc register_array {pattern x_centre y_centre rows} {
  global block dbu rows_by_y taps_by_y
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $pattern $name] && [[$inst getMaster] isSequential]} {
      set inst [scan_twin $inst]
      if {![regexp {^(.*)\\?\[([0-9]+)\\?\]} $name -> base index]} {
        set base $name
        set index 0
      }
      lappend flops [list $base $index $inst]
    }
  }
  if {![llength $flops]} {
    fail "register array $pattern: no flops"
  }
  set flops [lsort -integer -index 1 $flops]
  set width [tcl::mathfunc::max {*}[lmap flop $flops {[[lindex $flop 2] getMaster] getWidth}]]
  set flops [lsort -index 0 $flops]
  # two sites between flops meet both paddings and leave no room for a cell
  set site [expr {round($::site_width * $dbu)}]
  set pitch [expr {$width + 2 * $site}]
  set columns [expr {int(ceil([llength $flops] / double($rows)))}]
  set x0 [expr {round($x_centre * $dbu) - $columns * $pitch / 2}]
  set first [lsearch -integer -sorted -bisect -index 0 $rows_by_y [expr {round($y_centre * $dbu)}]]
  set first [expr {$first - $rows / 2}]
  set next_free [dict create]
  set row_left [dict create]
  set row_top [dict create]
  set i 0
  foreach flop $flops {
    set inst [lindex $flop 2]
    set row [lindex $rows_by_y [expr {$first + $i % $rows}] 1]
    set y [[$row getBBox] yMin]
    set x [expr {($x0 + ($i / $rows) * $pitch) / $site * $site}]
    if {[dict exists $next_free $y]} {
      set x [expr {max($x, [dict get $next_free $y])}]
    }
    foreach tap [dict get $taps_by_y $y] {
      lassign $tap left right
      if {$x - $site < $right && $x + $width + $site > $left} {
        set x [expr {($right + $site - 1) / $site * $site + $site}]
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {![dict exists $next_free $y]} {
      dict set row_top $y [[$row getBBox] yMax]
      dict set row_left $y $x
    }
    dict set next_free $y [expr {$x + [[$inst getMaster] getWidth] + 2 * $site}]
    incr i
  }

  # a site kept free at each end of each row of the array, since the spare
  # groups are placed abutting fixed cells and the flops are padded
  dict for {y left} $row_left {
    set right [expr {[dict get $next_free $y] - 2 * $site}]
    foreach {from to} [list [expr {$left - $site}] $left $right [expr {$right + $site}]] {
      create_blockage -region [lmap value [list $from $y $to [dict get $row_top $y]] {expr {$value / double($dbu)}}]
    }
  }

  puts [format "register array %s: %d flops, %d columns of %d rows from x %.2f um" \
    $pattern [llength $flops] $columns $rows [expr {$x0 / double($dbu)}]]
}
set centre_x [expr {([lindex $lefts 2] + $part_width + [lindex $lefts 3]) / 2}]
set band_top [expr {$part_bottom - $halo}]
set band_middle [expr {($core_bottom + $band_top) / 2}]
register_array {^u_shift/select_} $centre_x $band_middle 60
register_array {^u_west_} [expr {[lindex $lefts 1] + $part_width / 2}] [expr {$band_top - 8.0}] 20
register_array {^u_east_} [expr {[lindex $lefts 4] + $part_width / 2}] [expr {$band_top - 8.0}] 20

# each partition's two leg banks halfway between its pins and the select
# register, where the legs of the outer partitions run about 590 um
for {set index 0} {$index < 6} {incr index} {
  set leg_x [expr {([lindex $lefts $index] + $part_width / 2 + $centre_x) / 2}]
  register_array [format {^u_shift/g_leg\\?\[%d\\?\]\.} $index] $leg_x $band_middle 40
}

# The schedule relay in three legs from the storing partition's pins to every
# partition's pins: its first-stage halves a quarter of the way from the
# middle partition of their three towards the centre, and each partition's
# copies of the second stage 60% of the way from its pins to the centre, so
# that the full-cycle leg between them and the two port legs, each with the
# top's 60% of the cycle, share the distance. With one first register at the
# centre, u_part5's stream ran about 690 um to it and missed setup by 107.0 ps
# (run 49, extracted); with the halves under partitions 1 and 4 and the
# copies at the pins, the leg from the east half to u_part0's copies missed
# by 171.6 ps at global route (run 51).
# Each partition's control capture registers (busy, iteration end, done,
# clean, limit) stand halfway between its pins and the centre; the placer
# had put busy_q[5] and clean_q[5] near the centre, 85.9 and 63.6 ps short
# (run 49, extracted).
set upper_row [expr {$band_top - 20.0}]
set west_pins [expr {[lindex $lefts 1] + $part_width / 2}]
set east_pins [expr {[lindex $lefts 4] + $part_width / 2}]
register_array {^u_relay/west_} [expr {$west_pins + 0.25 * ($centre_x - $west_pins)}] $upper_row 10
register_array {^u_relay/east_} [expr {$east_pins + 0.25 * ($centre_x - $east_pins)}] $upper_row 10
for {set index 0} {$index < 6} {incr index} {
  set pins_x [expr {[lindex $lefts $index] + $part_width / 2}]
  register_array [format {^u_sched/(busy|iter_end|done|clean|limit)_q\\?\[%d\\?\]} $index] \
    [expr {($pins_x + $centre_x) / 2}] $upper_row 10
  set bits {}
  for {set bit [expr {19 * $index}]} {$bit < 19 * $index + 19} {incr bit} {
    lappend bits $bit
  }
  register_array [format {^u_relay/(valid_copy\\?\[%d|entry_copy\\?\[(%s))\\?\]} $index [join $bits |]] \
    [expr {$pins_x + 0.6 * ($centre_x - $pins_x)}] [expr {$upper_row - 6.0}] 10
}

# The relay's second stage ORs the two halves, and synthesis leaves one gate
# per bit for all six copies, so each leg ran from its half to that gate and
# on to its copy: u_relay/_386_ stood at x 923 um beside the east half, and
# bit 8 of the west half at x 437 um reached u_part1's copy at x 561 um over
# about 850 um of band, the worst endpoint at global route (run 56, from the
# clock tree's placement). Each copy gets a gate of its own with the same
# inputs, placed at the copy, so that each leg runs straight from its half.
proc relay_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list $other $net]
    }
  }
  return {}
}
set relay_sinks [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_relay/(entry|valid)_copy} [$inst getName]]} {
    continue
  }
  set d [$inst findITerm D]
  if {$d eq "NULL"} {
    fail "relay copy [$inst getName] has no D pin"
  }
  set found [relay_driver $d]
  if {![llength $found]} {
    fail "relay copy [$inst getName]: its D pin has no cell driving it"
  }
  lassign $found output net
  set driver [$output getInst]
  if {[[$driver getMaster] isSequential]} {
    continue
  }
  dict lappend relay_sinks [$driver getName] $d
}
set relay_clones 0
dict for {name sinks} $relay_sinks {
  if {[llength $sinks] < 2} {
    continue
  }
  set driver [$block findInst $name]
  set master [$driver getMaster]
  set output [lindex [relay_driver [lindex $sinks 0]] 0]
  set index 0
  # the first copy keeps the gate, each other copy is moved to a clone
  foreach d [lrange $sinks 1 end] {
    incr index
    set clone [odb::dbInst_create $block $master ${name}_copy$index]
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set net [odb::dbNet_create $block ${name}_copy${index}_net]
    $d disconnect
    $d connect $net
    [$clone findITerm [[$output getMTerm] getName]] connect $net
    # in the copy's row and orientation, so that its rails meet the grid's
    set copy [$d getInst]
    lassign [$copy getLocation] x y
    $clone setOrient [$copy getOrient]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr relay_clones
  }
}
if {!$relay_clones} {
  fail "relay copies: no shared gate before the copies was found"
}
puts "relay copies: $relay_clones gates cloned for [dict size $relay_sinks] shared gates"

# pins: the LLR input north above the channel between u_part2 and u_part3,
# the rest south, nothing on the short edges
proc bits {name width {from 0}} {
  set names {}
  for {set i $from} {$i < $from + $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
proc region {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

set input_pins [concat in_valid in_ready [bits in_llr 48] in_first [bits in_chan 3] in_size [bits in_rate 3] [bits in_mod 2]]
set output_pins [concat out_valid out_ready [bits out_data 8] out_first out_last [bits out_chan 3] out_err]
set apb_pins [concat [bits apb_paddr 12] apb_psel apb_penable apb_pwrite [bits apb_pwdata 32] \
  [bits apb_prdata 32] apb_pready apb_pslverr apb_irq]
set clock_pins {clk rst_n pclk presetn}
set top_scan_pins [concat scan_en test_mode [bits scan_in 19 96] [bits scan_out 19 96]]

set channel_west [expr {[lindex $lefts 2] + $part_width}]
set channel_east [lindex $lefts 3]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $input_pins -region [region top [expr {$channel_west + 0.5}] [expr {$channel_east - 0.5}]]
set_io_pin_constraint -pin_names $clock_pins -region [region bottom [expr {$centre - 2}] [expr {$centre + 2}]]
set_io_pin_constraint -pin_names $output_pins -region [region bottom [expr {$centre - 40}] [expr {$centre - 5}]]
set_io_pin_constraint -pin_names $apb_pins -region [region bottom [expr {$centre + 5}] [expr {$centre + 60}]]
set_io_pin_constraint -pin_names $top_scan_pins -region [region bottom [expr {$centre + 65}] [expr {$centre + 85}]]

# each partition's chains leave under its schedule memories, where its own
# scan pins are
set planned [concat $input_pins $output_pins $apb_pins $clock_pins $top_scan_pins]
for {set index 0} {$index < 6} {incr index} {
  set x [lindex $lefts $index]
  set pins [concat [bits scan_in 16 [expr {16 * $index}]] [bits scan_out 16 [expr {16 * $index}]]]
  set_io_pin_constraint -pin_names $pins -region [region bottom [expr {$x + 2}] [expr {$x + 40}]]
  set planned [concat $planned $pins]
}

# every signal port must have its place in the plan
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $planned [$bterm getName]] < 0} {
    fail "port [$bterm getName] has no place in the pin plan"
  }
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:*
