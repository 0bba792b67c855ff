read_db $::env(CHECK_DB)

set channel [open $::env(CHECK_BOXES)]
set boxes [split [string trim [read $channel]] "\n"]
close $channel

set report [open $::env(CHECK_REPORT).part w]
set index 0
foreach box $boxes {
  set part $::env(CHECK_REPORT).[incr index]
  drt::check_drc -box $box -output_file $part
  if {![file exists $part]} {
    puts stderr "Error: check_drc wrote no report for $box"
    exit 1
  }
  set channel [open $part]
  puts -nonewline $report [read $channel]
  close $channel
  file delete $part
}
close $report
file rename -force $::env(CHECK_REPORT).part $::env(CHECK_REPORT)
puts "check_drc at [llength $boxes] places"
