source flow/common.tcl

read_db $out/4_global_place.odb
read_libraries {ss}
read_constraints
check_constraints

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
