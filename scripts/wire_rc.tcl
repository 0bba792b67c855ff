# COMMON can name the flow/common.tcl of another commit
if {[info exists ::env(COMMON)] && $::env(COMMON) ne ""} {
  source $::env(COMMON)
} else {
  source flow/common.tcl
}
read_db $::env(DB)
read_libraries {ss}
set ::clock_tree_built 1
read_constraints
source flow/scan_enable.tcl
set_propagated_clock [all_clocks]

set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$extracted} {
  read_spef -corner ss $::env(SPEF)
} else {
  set_rc
  set_layers
  if {$::env(ESTIMATE) eq "placement"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing -spef_file $::env(DUMP).spef
  }
}

# the port budgets follow the clock arrivals, so the SDC is read again on the wires
read_constraints
source flow/scan_enable.tcl
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns

proc pin_line {tag pin} {
  set values {}
  foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value eq ""} {
      set value nan
    }
    lappend values $value
  }
  return "$tag [get_full_name $pin] [join $values { }]"
}

# nets, guide lengths and pin timing
set block [ord::get_db_block]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set channel [open $::env(DUMP).nets w]
puts $channel "layers [$block getDbUnitsPerMicron] $layers"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set lengths {}
  foreach layer $layers {
    dict set lengths $layer 0
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {abs([$box dx] - [$box dy])}]
  }
  puts $channel "N $name [dict exists $clock_nets $name] [join [dict values $lengths] { }]"
  set sta_net [sta::find_net $name]
  foreach pin [sta::net_driver_pins $sta_net] {
    puts $channel [pin_line D $pin]
  }
  foreach pin [sta::net_load_pins $sta_net] {
    puts $channel [pin_line L $pin]
  }
}
close $channel

proc clock_pin_arrival {name} {
  set instance [get_full_name [get_cells -of_objects [sta::find_pin $name]]]
  foreach clock_name {CLK clk} {
    set pin [sta::find_pin $instance/$clock_name]
    if {$pin ne "NULL" && $pin ne ""} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return nan
}

# A path end is read out before any pin query, since a query can free it.
proc path_record {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] $points]
}

# worst setup paths, or the paths of an earlier dump through the same pins
set records {}
if {[info exists ::env(PATHS)] && $::env(PATHS) ne ""} {
  set channel [open $::env(PATHS)]
  set through {}
  set ends {}
  foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
      P {
        dict set ends [lindex $line 1] [lindex $line 5]
        dict set through [lindex $line 1] {}
      }
      Q {
        dict lappend through [lindex $line 1] [lindex $line 2]
      }
    }
  }
  close $channel
  dict for {index end} $ends {
    set options {}
    foreach name [lrange [dict get $through $index] 0 end-1] {
      lappend options -through [sta::find_pin $name]
    }
    set found [find_timing_paths -path_delay max {*}$options -to [sta::find_pin $end]]
    if {[llength $found] == 1} {
      lappend records [list $index [path_record [lindex $found 0]]]
    } else {
      lappend records [list $index missing]
    }
  }
} else {
  set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 50}]
  set index 0
  foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 $count-1] {
    lappend records [list $index [path_record $path_end]]
    incr index
  }
}

set channel [open $::env(DUMP).paths w]
foreach item $records {
  lassign $item index record
  if {$record eq "missing"} {
    puts $channel "M $index"
    continue
  }
  lassign $record slack start end points
  puts $channel "P $index $slack [clock_pin_arrival $start] $start $end"
  foreach point $points {
    lassign $point name arrival
    puts $channel "Q $index $name $arrival [get_property [sta::find_pin $name] slew_max]"
  }
}
close $channel
puts "paths written: [llength $records]"
