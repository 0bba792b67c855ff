# Timing set-up and reports shared by the ECO stage (flow/eco.tcl) and its
# threshold-voltage swap (flow/eco_swap.tcl).

# the typical corner is loaded for the clock pins' slew
proc load_timing {} {
  read_libraries {ss tt ff}
  set ::clock_tree_built 1
  read_constraints
  source flow/scan_enable.tcl
  set_propagated_clock [all_clocks]
  set_rc
}

# the port budgets count from the mean clock arrival, so the SDC is read
# again once the extracted wires are in, as in the final stage
proc read_extracted {spef} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
  read_constraints
  source flow/scan_enable.tcl
  set_propagated_clock [all_clocks]
}

# worst slew at a pin in a set of scenes, in ps
proc pin_slew {pin scenes} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

# register clock pins at TT: the worst slew, the pins over a limit and
# their nets
proc clock_pin_slew {limit} {
  set scenes [sta::find_scenes tt]
  set worst 0.0
  set over 0
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [pin_slew [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $scenes]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr over
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  return [list $worst $over $nets]
}

# worst slack and failing endpoints of each check at each corner, and the
# register clock pins' slew at TT
proc report_slack {stage} {
  global out clock_slew_limit
  set channel [open $out/${stage}_slack.rpt w]
  foreach {check delay} {setup max hold min} {
    foreach corner {ss ff} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
          incr failing
        }
      }
      set line [format "%s %s at %s: worst %.1f ps, %d endpoints failing" $stage $check $corner $worst $failing]
      puts $line
      puts $channel $line
    }
  }
  lassign [clock_pin_slew $clock_slew_limit] worst over
  set line [format "%s register clock pin slew at tt: worst %.1f ps, %d pins over %.0f ps" $stage $worst $over \
    $clock_slew_limit]
  puts $line
  puts $channel $line
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [regexp -all {VIOLATED} [sta::redirect_string_end]]
  set line "$stage max slew and capacitance: $violators pins over their limits"
  puts $line
  puts $channel $line
  close $channel
}

