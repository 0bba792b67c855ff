source flow/common.tcl
source eco/b0/rewire.tcl

if {$level ne "bicm_top"} {
  fail "the status bit changes bicm_top, not $level"
}
b0_setup
set file u_regbank/u_reg_file

# Repair merges the register file's limit_event into the scheduler's ev_limit
# once it takes out the buffer between them.
if {[dict exists $net_names $file/limit_event]} {
  set event [net $file/limit_event]
} else {
  set event [net ev_limit]
}
set clear [net $file/status_w1c\[3\]]
set lookup [net $file/lookup_data\[3\]]
# The register bank has its own copy of the core reset (REGBANK_RESET in
# bicm_top). The synchronizer's srst_n is a cycle ahead of it.
set reset [net reset_copy\[6\]]

# The write strobe of IRQ_STATUS is an AND2 of the write data bit and a
# decode of the write and the address. The decode's inputs other than the
# write term give the address-2 read entry.
set strobe [driver $clear]
if {$strobe eq "NULL" || ![string match AND2* [[$strobe getMaster] getName]]} {
  fail "status_w1c\[3\] is not driven by an AND2"
}
set select NULL
foreach iterm [$strobe getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set source [source_net [$iterm getNet]]
  if {![string match *cmd_wdata* [$source getName]]} {
    set select [driver [$iterm getNet]]
  }
}
if {$select eq "NULL" || ![string match AND* [[$select getMaster] getName]]} {
  fail "no AND decode at the write strobe [$strobe getName]"
}
set address_terms {}
foreach iterm [$select getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[source_net [$iterm getNet]] getName] eq "$file/write_now"} {
    set write_term [$iterm getNet]
  } else {
    lappend address_terms [$iterm getNet]
  }
}
if {![info exists write_term] || [llength $address_terms] != 4} {
  fail "the decode [$select getName] has no write_now term beside four address terms"
}
puts "address 2 decode: [$select getName] without [$write_term getName]: [lmap net $address_terms {$net getName}]"

set read_flop NULL
foreach iterm [$lookup getITerms] {
  if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    set read_flop [$iterm getInst]
    set read_term [[$iterm getMTerm] getName]
  }
}
if {$read_flop eq "NULL"} {
  fail "lookup_data\[3\] reaches no flop"
}
set read_driver [driver $lookup]

set status_site [center $strobe]
set read_site [center $read_flop]
puts "status site: [$strobe getName] at [um [lindex $status_site 0]] [um [lindex $status_site 1]] um"
puts "read site: [$read_flop getName] at [um [lindex $read_site 0]] [um [lindex $read_site 1]] um"

# limit_status <= srst_n & (limit_event | limit_status & !status_w1c[3]);
# the flop has QN only
set flop [take SDFHx1_ASAP7_75t_R $status_site]
set not_status [[pin $flop QN] getNet]
set hold [take NOR2x1_ASAP7_75t_R $status_site]
connect $hold A $not_status
connect $hold B $clear
set kept [drive $hold Y $file/b0_limit_kept]
set load [take AO22x1_ASAP7_75t_R $status_site]
set local_reset [nearest_copy $reset [center $load]]
connect $load A1 $local_reset
connect $load A2 $event
connect $load B1 $local_reset
connect $load B2 $kept
set next [drive $load Y $file/b0_limit_status_d]
connect $flop D $next

# read entry: lookup_data[3] | address 2 & limit_status
set invert [take INVx1_ASAP7_75t_R $read_site]
connect $invert A $not_status
set status [drive $invert Y $file/limit_status]
# The address decode stands by the write strobe's decode, where its four
# terms are. Taken at the read flop, its NAND2s hung about 90 um of wire on
# the term nets, and the inverted address bit 4 (an INVx1 already at 342 ps
# of slew behind a hold cell) took the table clock gates' worst setup at SS
# from -335.5 to -533.1 ps on run 28's top.
set decode_site [center $select]
set pair_low [take NAND2x1_ASAP7_75t_R $decode_site]
connect $pair_low A [lindex $address_terms 0]
connect $pair_low B [lindex $address_terms 1]
set low_n [drive $pair_low Y $file/b0_status_address_low_n]
set pair_high [take NAND2x1_ASAP7_75t_R $decode_site]
connect $pair_high A [lindex $address_terms 2]
connect $pair_high B [lindex $address_terms 3]
set high_n [drive $pair_high Y $file/b0_status_address_high_n]
set decode [take NOR2x1_ASAP7_75t_R $decode_site]
connect $decode A $low_n
connect $decode B $high_n
set at_status [drive $decode Y $file/b0_status_read]

# the A0 read data of bit 3 moves to a new net, and lookup_data[3] keeps
# the flop's input
set merge [take AO22x1_ASAP7_75t_R $read_site]
set table [new_net $file/b0_lookup_data_a0]
foreach iterm [$read_driver getITerms] {
  if {[$iterm isOutputSignal]} {
    set read_output [[$iterm getMTerm] getName]
  }
}
connect $read_driver $read_output $table
connect $merge A1 $table
connect $merge A2 $table
connect $merge B1 $at_status
connect $merge B2 $status
connect $merge Y $lookup

check_spare_count
route_changes
write_b0
