source flow/common.tcl

# the clone step's check on a placed top, once clean and once with each
# fault; every fault must fail
read_db $::env(PLACE_DB)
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

source flow/gate_clones.tcl
if {![dict size $clone_families]} {
  fail_exit "no gate was cloned on $::env(PLACE_DB)"
}
expect "clean clones" passes clone_check

set family [lindex [dict values $clone_families] 0]
set gate [dict get $family gate]
set copy [lindex [dict get $family copies] 0]
set stray [odb::dbNet_create $clone_block clone_fault_net]

proc move_pin {iterm net} {
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

foreach pin {SE ENA CLK} {
  set iterm [$copy findITerm $pin]
  set net [$iterm getNet]
  move_pin $iterm $stray
  expect "copy's $pin on another net" fails clone_check
  move_pin $iterm NULL
  expect "copy's $pin open" fails clone_check
  move_pin $iterm $net
}
expect "pins restored" passes clone_check

# a register of the family moved to another net
set output [[$copy findITerm GCLK] getNet]
set load ""
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    set load $iterm
    break
  }
}
move_pin $load $stray
expect "register off its family" fails clone_check
move_pin $load $output

# the registers of every copy back on the gate
set gate_output [[$gate findITerm GCLK] getNet]
set moved {}
foreach member [dict get $family copies] {
  foreach iterm [[[$member findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved [list $iterm [$iterm getNet]]
    }
  }
}
foreach item $moved {
  move_pin [lindex $item 0] $gate_output
}
expect "gate over the limits" fails clone_check
foreach item $moved {
  move_pin {*}$item
}
expect "registers restored" passes clone_check

puts "clone faults: $passed as expected, $failed not"
if {$failed} {
  exit 1
}
