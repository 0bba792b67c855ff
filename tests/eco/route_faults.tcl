source flow/common.tcl
source flow/held_route.tcl

# the held route's checks on a database that it routed (ECO or B0), each on
# its state with one fault; every one must fail, and the clean case pass
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set report $out/route_faults_drc.rpt
set passed 0
set failed 0

rename fail fail_exit
proc fail {message} {
  error $message
}

proc expect {name outcome script} {
  set failure [catch {uplevel 1 $script} message]
  if {$failure == ($outcome eq "fails")} {
    puts "ok $name: [expr {$failure ? $message : {passes}}]"
    incr ::passed
  } else {
    puts "FAIL $name: [expr {$failure ? $message : {no failure}}]"
    incr ::failed
  }
}

proc write_report {text} {
  set channel [open $::report w]
  puts -nonewline $channel $text
  close $channel
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail_exit "no net $name"
  }
  return $net
}

set routed [net $::env(ECO_NET)]
set other [net $::env(OTHER_NET)]
set changed [dict create [$routed getName] $routed]
change_windows $changed

write_report ""
expect "clean route" passes {check_changed_routes $changed $report}

write_report "violation type: Short\n  srcs: net:[$routed getName]\n"
expect "router violation left" fails {check_changed_routes $changed $report}

file delete $report
expect "no violation report" fails {check_changed_routes $changed $report}

write_report ""
expect "changed net outside its windows" fails {check_changed_routes [dict create [$other getName] $other] $report}

# nets for the next round, read from the violations
write_report "violation type: Short\n  srcs: net:[$routed getName] net:[$other getName]\n  bbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n"
expect "violation nets read" passes {
  set nets [violation_nets $report $changed]
  if {[lsort [dict keys $nets]] ne [lsort [list [$routed getName] [$other getName]]]} {
    fail "read [dict keys $nets]"
  }
}

write_report "violation type: Short\n"
expect "violation without sources" fails {violation_nets $report $changed}

write_report "violation type: Short\n  srcs: net:no_such_net\n  bbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n"
expect "violation on an unknown net" fails {violation_nets $report $changed}

# a held net that the router gave a wire of its own
set held [hold_others $changed]
set extra [odb::dbWire_create $other]
expect "held net back with another wire" fails {
  set altered [release_held $held]
  if {[llength $altered]} {
    fail "[llength $altered] held nets came back with other wires: $altered"
  }
}

write_report ""
take_out_wire $routed
expect "changed net without wires" fails {check_changed_routes $changed $report}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
