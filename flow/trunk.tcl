set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_span 80.0

proc trunk_buffer {name source x y} {
  global trunk_block trunk_master
  set inst [odb::dbInst_create $trunk_block $trunk_master $name]
  set net [odb::dbNet_create $trunk_block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# one more buffer at the head of a chain, next to the clock port
proc trunk_pad {chain} {
  global trunk_block trunk_root trunk_port_x trunk_port_y trunk_dbu trunk_pads
  incr trunk_pads
  set first [dict get $chain first]
  set y [expr {$trunk_port_y + (2 + $trunk_pads % 20) * 0.27 * $trunk_dbu}]
  set net [trunk_buffer trunk_pad_$trunk_pads $trunk_root $trunk_port_x $y]
  set input [$first findITerm A]
  $input disconnect
  $input connect $net
  dict set chain first [$trunk_block findInst trunk_pad_$trunk_pads]
  dict incr chain buffers
  return $chain
}

set clk_port [$trunk_block findBTerm clk]
set trunk_root [$clk_port getNet]
set box [[lindex [$clk_port getBPins] 0] getBBox]
set trunk_port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set trunk_port_y [$box yMax]
set trunk_pads 0

# The partitions leave the tree builder, which then builds the stock tree
# for the top's registers and clock gates alone.
set trunk_pins {}
foreach inst [$trunk_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set trunk_pins [$inst getName] $pin
    $pin disconnect
  }
}

# The spare flops in the repeater channel leave the tree builder too: as
# sinks up to 228 um north of the band they stretched the stock tree over the
# channel and raised the registers' mean arrival from 661 to 932 ps at SS
# before any balance (run 29). They get a chain up the channel afterwards.
set trunk_band_top [tcl::mathfunc::min {*}[lmap pin [dict values $trunk_pins] {[[$pin getInst] getBBox] yMin}]]
set trunk_north {}
foreach inst [$trunk_block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] eq $trunk_root && [lindex [$inst getLocation] 1] > $trunk_band_top} {
    lappend trunk_north $clock
    $clock disconnect
  }
}

# The top's registers hang on a spine along the band: a binary tree of
# equal branches from the band's centre, so that every tap sees the same
# wire and the same number of buffers, with a repeater every spine_span um.
# The stock tree, given the whole band at once, chained up to seven buffers
# on each branch and reached the registers through 25 stages (run 29); its
# arrivals moved by up to 280 ps between the placement and the global-route
# estimates. The tree builder then works on each tap's nets alone, over at
# most a tap's width of the band.
set spine_span 90.0
set spine_levels 4
set spine_taps {}
set core [$trunk_block getCoreArea]
set spine_y [expr {([$core yMin] + $trunk_band_top) / 2}]

proc spine_run {source x0 y0 x1 y1 name} {
  global trunk_dbu spine_span
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_dbu}]
  set count [expr {max(1, int(ceil($length / $spine_span)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * double($step) / $count}]
    set y [expr {$y0 + ($y1 - $y0) * double($step) / $count}]
    set source [trunk_buffer ${name}_$step $source $x $y]
  }
  return $source
}

# Each tap has a net for its registers and one for its clock gates. A gate
# adds 78 to 145 ps down to its registers (run 32's first tree), so the
# gates need a tree of their own that reaches them earlier than the
# registers' leaves.
proc spine_node {source x width level name} {
  global spine_levels spine_y spine_taps
  if {$level == $spine_levels} {
    set registers [trunk_buffer ${name}_r $source $x $spine_y]
    set gates [trunk_buffer ${name}_g $source $x [expr {$spine_y + 270}]]
    lappend spine_taps [list $x $registers $gates]
    return
  }
  foreach side {0 1} {
    set child [expr {$x + ($side ? 1 : -1) * $width / 4.0}]
    set net [spine_run $source $x $spine_y $child $spine_y ${name}$side]
    spine_node $net $child [expr {$width / 2.0}] [expr {$level + 1}] ${name}$side
  }
}

set registers [trunk_buffer trunk_registers_1 $trunk_root $trunk_port_x [expr {$trunk_port_y + 0.27 * $trunk_dbu}]]
$registers rename clk_registers
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_root [spine_run $registers $trunk_port_x $trunk_port_y $centre $spine_y trunk_spine_r]
spine_node $spine_root $centre [expr {[$core xMax] - [$core xMin]}] 0 trunk_spine_
set spine_taps [lsort -real -index 0 $spine_taps]

# every register and gate left on the port's net goes to the tap nearest
# in x
set moved 0
foreach iterm [$trunk_root getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match trunk_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  foreach tap $spine_taps {
    if {$best eq "" || abs([lindex $tap 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $tap
    }
  }
  $iterm disconnect
  $iterm connect [lindex $best [expr {[string match ICG* [[$inst getMaster] getName]] ? 2 : 1}]]
  incr moved
}

# the tree builder works below each tap and each clock gate, and on pclk
set trunk_clk_nets {}
foreach tap $spine_taps {
  foreach net [lrange $tap 1 2] {
    if {[llength [$net getITerms]] > 1} {
      lappend trunk_clk_nets [$net getName]
    }
  }
}
set gated 0
foreach inst [$trunk_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend trunk_clk_nets [$net getName]
      incr gated
    }
  }
}
lappend trunk_clk_nets [[[$trunk_block findBTerm pclk] getNet] getName]
puts "trunk: spine of [llength $spine_taps] taps at y [expr {double($spine_y) / $trunk_dbu}] um, $moved sinks moved to them, $gated gated nets"

source flow/spine.tcl

# After the tree, each partition clock pin gets a chain of its own from the
# port, up to just below the partition row and then along it, a buffer every
# trunk_span um, so that its arrival is set by the length of the chain alone.
# Every chain is as long as the longest and has as many buffers: a shorter
# one runs past its pin along the row and comes back. Chains of their own
# lengths, levelled at SS by pads at their heads, stood up to 40 ps apart at
# FF (run 48), since a pad's delay falls faster than a wire's from SS to FF.
# The tree's root buffer goes behind a delay chain at the port, which puts
# the top's registers after the partition registers' insertion.
proc trunk_build {} {
  global trunk_block trunk_dbu trunk_span trunk_root trunk_port_x trunk_port_y trunk_pins trunk_chains
  set trunk_chains {}
  set longest 0
  dict for {name pin} $trunk_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set rise [expr {[$box yMin] - 4 * $trunk_dbu - $trunk_port_y}]
    set longest [expr {max($longest, $rise + abs($pin_x - $trunk_port_x))}]
  }
  set count [expr {max(1, int(ceil(double($longest) / $trunk_dbu / $trunk_span)))}]
  dict for {name pin} $trunk_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row_y [expr {[$box yMin] - 4 * $trunk_dbu}]
    set rise [expr {$row_y - $trunk_port_y}]
    set run [expr {abs($pin_x - $trunk_port_x)}]
    set extra [expr {$longest - $rise - $run}]
    set side [expr {$pin_x >= $trunk_port_x ? 1 : -1}]
    set turn [expr {$run + $extra / 2.0}]
    set length [expr {double($longest) / $trunk_dbu}]
    set source $trunk_root
    set first ""
    for {set step 1} {$step <= $count} {incr step} {
      set walk [expr {$longest * double($step) / $count}]
      if {$walk <= $rise} {
        set x $trunk_port_x
        set y [expr {$trunk_port_y + $walk}]
      } elseif {$walk - $rise <= $turn} {
        set x [expr {$trunk_port_x + $side * ($walk - $rise)}]
        set y $row_y
      } else {
        set x [expr {$trunk_port_x + $side * (2 * $turn - ($walk - $rise))}]
        set y $row_y
      }
      set label trunk_${name}_$step
      set source [trunk_buffer $label $source $x $y]
      if {$first eq ""} {
        set first [$trunk_block findInst $label]
      }
    }
    $pin connect $source
    dict set trunk_chains $name [dict create first $first buffers $count length $length]
  }

  dict set trunk_chains registers [dict create first [$trunk_block findInst trunk_registers_1] buffers 1 length 0.0]
  puts "trunk: [dict size $trunk_pins] partition chains"
}

# chain lengths against the arrivals at SS: partition pins level with the
# latest, and the top's registers at that arrival plus the partition's own
# insertion from its view
proc trunk_balance {insertion} {
  global trunk_chains
  set step 20.0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {name chain} $trunk_chains {
      if {$name ne "registers"} {
        dict set arrivals $name [trunk_arrival [get_pins $name/clk] ss]
      }
    }
    set values {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      lappend values [expr {1e12 * [dict get $corners ss]}]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set arrivals registers [expr {$mean - $insertion}]
    # the partition pins come level with the latest of them or, where the
    # top's registers come later than the pins by more than the partition's
    # insertion, with the registers' mean less that insertion
    if {$round == 0} {
      set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set changed 0
    set line "trunk round $round:"
    dict for {name arrival} $arrivals {
      append line [format " %s %.1f" $name $arrival]
      set pads [expr {int(($latest - $arrival) / $step)}]
      for {set i 0} {$i < $pads} {incr i} {
        dict set trunk_chains $name [trunk_pad [dict get $trunk_chains $name]]
        set changed 1
      }
    }
    puts "$line, registers' mean [format %.1f $mean] ps"
    if {!$changed} {
      break
    }
  }
}

# the channel's flops hang on a chain of BUFx4 from the leaf of the band
# register nearest the channel's mouth, one buffer every trunk_north_span um
set trunk_north_span 60.0
proc trunk_feed_north {} {
  global trunk_block trunk_dbu trunk_north trunk_north_span trunk_band_top
  if {![llength $trunk_north]} {
    return
  }
  set xs [lmap iterm $trunk_north {lindex [[$iterm getInst] getLocation] 0}]
  set mouth_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set nearest ""
  set best 1e12
  foreach inst [$trunk_block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mouth_x) + abs($trunk_band_top - $y)}]
    if {$y < $trunk_band_top && $distance < $best} {
      set best $distance
      set nearest [$clock getNet]
    }
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set span [expr {round($trunk_north_span * $trunk_dbu)}]
  set source $nearest
  set feeds {}
  set top [tcl::mathfunc::max {*}[lmap iterm $trunk_north {lindex [[$iterm getInst] getLocation] 1}]]
  for {set y [expr {$trunk_band_top - 2 * 270}]} {$y <= $top} {incr y $span} {
    set name trunk_north_[llength $feeds]
    set buffer [odb::dbInst_create $trunk_block $master $name]
    set net [odb::dbNet_create $trunk_block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($mouth_x)}] $y
    $buffer setPlacementStatus PLACED
    lappend feeds [list $y $net]
    set source $net
  }
  foreach iterm $trunk_north {
    set y [lindex [[$iterm getInst] getLocation] 1]
    set net [lindex $feeds 0 1]
    foreach feed $feeds {
      if {[lindex $feed 0] <= $y} {
        set net [lindex $feed 1]
      }
    }
    $iterm connect $net
  }
  puts "trunk: [llength $trunk_north] flops north of the band on [llength $feeds] buffers from [$nearest getName]"
}
