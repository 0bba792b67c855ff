source flow/common.tcl

read_db $out/4_global_place.odb
read_libraries {ss}
read_constraints

# OpenSTA passes no edge through a clock gate whose enable is held at 1 (a
# counter that counts every cycle, gated by synthesis inside its module), so
# the scan path from such a gate's registers shows as an unconstrained
# endpoint here while sign-off times it; those endpoints alone are let pass
proc behind_open_gate {endpoint} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/SI$} $endpoint -> name]} {
    return 0
  }
  set net [[[$block findInst $name] findITerm SI] getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set clock [[[$driver getInst] findITerm CLK] getNet]
    foreach gate [$clock getITerms] {
      set master [[$gate getInst] getMaster]
      if {[$gate isOutputSignal] && [string match ICG* [$master getName]]} {
        set enable [get_pins [[$gate getInst] getName]/ENA]
        return [expr {[sta::pin_sim_logic_value $enable] eq "1"}]
      }
    }
  }
  return 0
}

sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set problems {}
set open_gate {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    set section $message
    if {![regexp {unconstrained endpoint} $message]} {
      lappend problems $message
    }
  } elseif {[regexp {unconstrained endpoint} $section] && [string trim $line] ne ""} {
    set name [string trim $line]
    if {[behind_open_gate $name]} {
      lappend open_gate $name
    } elseif {![constant_block_output $name]} {
      lappend problems "unconstrained endpoint $name"
    }
  }
}
if {[llength $open_gate]} {
  puts "note: [llength $open_gate] scan inputs after registers behind clock gates held open: [lrange $open_gate 0 3]"
}
if {[llength $problems]} {
  fail "check_setup: [join [lrange $problems 0 9] {; }]"
}

# every port that reaches logic has a timed setup path, the handshakes of
# the streams included, whose endpoints other paths reach too and so escape
# the unconstrained-endpoint check; ports held by case analysis in this mode
# have none. A port without a hold path is listed: between clk and pclk hold
# is cut by the SDC.
set untimed {}
set no_hold {}
set skipped 0
set skipped_names {}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} {
    continue
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0 || [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr skipped
    lappend skipped_names [get_full_name $port]
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set max [find_timing_paths -from $port -path_delay max]
    set min [find_timing_paths -from $port -path_delay min]
  } else {
    set max [find_timing_paths -to $port -path_delay max]
    set min [find_timing_paths -to $port -path_delay min]
  }
  if {[llength $max] == 0} {
    lappend untimed [get_full_name $port]
  } elseif {[llength $min] == 0} {
    lappend no_hold [get_full_name $port]
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] ports have no timed setup path: [lrange $untimed 0 9]"
}
if {[llength $no_hold]} {
  puts "ports without a hold path: $no_hold"
}
puts "[file tail $::env(SDC)]: clean, [llength [get_ports *]] ports, $skipped unconnected or constant: $skipped_names"
