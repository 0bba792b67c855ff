set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set part_dir $::env(PART_DIR)
set part_view $::env(PART_VIEW)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

proc fail {message} {
  puts stderr "Error: $message"
  exit 1
}

proc read_lefs {} {
  global platform level part_dir part_view
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "ldpc_part"} {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram_256x64.lef
  } else {
    read_lef $part_dir/$part_view.lef
  }
}

# ss times setup and ff hold; the SRAMs have a typical view only, used at both
proc read_libraries {{corners {ss ff}}} {
  global platform lib_dir level part_dir part_view
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {R L SL} {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib]
      }
    }
    if {$level eq "ldpc_part"} {
      read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
      read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    } else {
      read_liberty -corner $corner $part_dir/${part_view}_$corner.lib
    }
  }
}

proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
}

# wire estimates: the kit's layer values, and the top's own on M2 to M7, with
# signal wires taken as the layers that each level routes on most and clock
# wires as M5
proc set_rc {} {
  global platform level
  source $platform/setRC.tcl

  # The top's layers are set from its own extraction, since the kit's values
  # put the 50 worst setup arrivals of run 35 267 ps early. Capacitance (fF/um)
  # is fitted to each net's extracted capacitance on its guide lengths, and
  # resistance (kohm/um) is the extraction rules' value times 1.25, which covers
  # the coupling that extraction puts at the far end of each long segment.
  if {$level eq "bicm_top"} {
    foreach {layer resistance capacitance} {
      M2 0.03714 0.159
      M3 0.03911 0.142
      M4 0.02255 0.210
      M5 0.02374 0.186
      M6 0.01485 0.252
      M7 0.01564 0.184
    } {
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }

  if {$level eq "ldpc_part"} {
    set_wire_rc -signal -layers {M2 M3 M4 M5}
  } else {
    set_wire_rc -signal -layers {M4 M5 M6 M7}
  }
  set_wire_rc -clock -layer M5
}

proc set_layers {} {
  global level signal_layers clock_layers
  if {$level eq "ldpc_part"} {
    set signal_layers M2-M6
    set clock_layers M4-M6
  } else {
    # The top's clock keeps to M6 and M7, so that a new global route cannot
    # move a trunk hop from M6 to M4, which has 1.5 times the resistance. The
    # stage's fresh route left the spine's west half 74.8 ps later than its
    # east half in run 52, after the retune had balanced them on its own route.
    set signal_layers M2-M7
    set clock_layers M6-M7
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# one site each side of every cell, in global and detailed placement, for pin
# access on M1 and M2: run 21 left 5,085 M2 end-of-line keep-out violations
# after the first routing iteration, most where the lanes sat at 60 to 75%
# local density
proc set_padding {} {
  set_placement_padding -global -left 1 -right 1

  # spare groups and taps stand abutted and never move
  set spares [get_cells -quiet {spare_* TAP_*}]
  if {[llength $spares]} {
    set_placement_padding -instances $spares -left 0 -right 0
  }
}

# Setup is repaired with scan_en held at 0, as sign-off's functional mode
# holds it: a chain's hop across the top's band was otherwise timed at the
# functional clock (-682.4 ps at a scan input in run 18) and drew repair
# buffers. The shift paths are timed at the shift clock's 10 ns, and hold
# repair still sees them, since the enable is free again afterwards.
# Once the tree is built, clock gates are kept from the repair: in run 35 it
# copied a gate of g_queue[5] after the tree, the copy got no tree, and its
# registers' clock pins read up to 203.8 ps of slew at TT in sign-off.
proc repair_setup {args} {
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    set_case_analysis 0 $scan_enable
  }
  set gates {}
  if {[info exists ::clock_tree_built]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
      }
    }
  }
  if {[llength $gates]} {
    set_dont_touch [get_cells $gates]
  }
  repair_timing -setup {*}$args
  if {[llength $gates]} {
    unset_dont_touch [get_cells $gates]
  }
  if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
  }
}

# Hold repair with the two smallest delay cells only. HB4 steps by about
# 38 ps at FF and costs up to 110 ps at SS on a falling edge, so a port
# register short of its margin by a few ps lost over 100 ps of setup (run 28);
# HB1 and HB2 step by 15 and 22 ps at FF for 30 and 51 ps at SS.
# Repair puts each cell halfway along the net that it splits, where it drives
# half the wire (222 ps of slew into an SRAM input in run 28), so each new cell
# is moved onto its loads, for detailed placement to legalize.
proc repair_hold_at_loads {margin} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # The partition's input port registers drew two HB4 cells each onto their
  # setup paths, so the partition repairs with the two smallest. At the top
  # those alone ran over two hours without finishing a pass (run 29).
  global level
  if {$level eq "ldpc_part"} {
    set_dont_use {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  }
  repair_timing -hold -hold_margin $margin

  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      incr moved
    }
  }
  puts "delay cells moved onto their loads: $moved"
}

# reads the level's SDC and stops on any object that it names but that does
# not exist
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts $text
  if {$failed} {
    fail "$sdc: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {not found|matched nothing|no .* matched|STA-[0-9]+} $line]} {
      fail "$sdc: $line"
    }
  }
}

# A hardened block's output that its timing model leaves without arcs, such
# as a scan output that the RTL ties low, is constant and reported only.
proc constant_block_output {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "output"} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $pin direction] eq "output"} {
      set master [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
      return [expr {$master && [llength [get_timing_edges -to $pin]] == 0}]
    }
  }
  return 0
}

# stops on unconstrained endpoints, unclocked registers, loops and the like
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  puts $text
  set problems {}
  set constants {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)} $line -> message]} {
      set section $message
      if {![regexp {unconstrained endpoint} $message]} {
        lappend problems $message
      }
    } elseif {[regexp {unconstrained endpoint} $section] && [string trim $line] ne ""} {
      set name [string trim $line]
      if {[constant_block_output $name]} {
        lappend constants $name
      } else {
        lappend problems "unconstrained endpoint $name"
      }
    }
  }
  if {[llength $constants]} {
    puts "note: [llength $constants] outputs are constant in their block's timing model: [lrange $constants 0 3] ..."
  }
  if {[llength $problems]} {
    fail "check_setup: [join [lrange $problems 0 9] {; }]"
  }
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# macros fixed, inside the core, on the manufacturing grid and clear of each
# other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [block_instances]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  puts "macros: [llength $macros] placed, none overlapping"
}

# every supply pin of every instance is on a supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    fail "$open supply pins are not connected"
  }
}

# SLVT cells over all standard cells
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$cells ? double($slvt) / $cells : 0.0}]
}

# settings that the floorplan check compares with its targets
proc write_settings {stage values} {
  global out signal_layers clock_layers
  if {[info exists signal_layers]} {
    dict set values signal_layers $signal_layers
    dict set values clock_layers $clock_layers
  }
  set lines {}
  dict for {key value} $values {
    if {[string is double -strict $value]} {
      lappend lines "  \"$key\": $value"
    } else {
      lappend lines "  \"$key\": \"$value\""
    }
  }
  set channel [open $out/settings.$stage.json w]
  puts $channel "\{\n[join $lines ",\n"]\n\}"
  close $channel
}

set cell_types {CORE CORE_TIEHIGH CORE_TIELOW}

proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in [concat $::cell_types CORE_WELLTAP] || [$master isBlock]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$used / (double([$core dx]) * [$core dy])}]
}

proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $::cell_types} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc die_size {} {
  set die [[ord::get_db_block] getDieArea]
  return [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
}

# slack, utilization and cell counts of a stage, for the run records
proc report_metrics {stage} {
  global out
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in $::cell_types} {
      incr cells
    }
  }
  set values [dict create \
    stage $stage \
    setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    utilization [format %.4f [utilization]] \
    cells $cells \
    cell_area_um2 [format %.1f [cell_area]] \
    die_um [die_size] \
    slvt_share [format %.4f [slvt_share]]]
  set lines {}
  dict for {key value} $values {
    lappend lines [format "  \"%s\": \"%s\"" $key $value]
  }
  set channel [open $out/$stage.metrics.json w]
  puts $channel "\{\n[join $lines ",\n"]\n\}"
  close $channel
  puts "metrics $values"
}

proc report_paths {stage} {
  global out
  sta::redirect_file_begin $out/$stage.paths.rpt
  report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay min -corner ff -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
}
