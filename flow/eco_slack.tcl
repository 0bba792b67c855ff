source flow/common.tcl

# setup slack at SS, in ps as the kit reports it, on the paths that B0
# changes by metal only and so can add no buffer; the stage's checkpoint is
# read with its own parasitics
set stage $::env(STAGE)
set reserve_ps 100.0
read_db $out/$stage.odb
read_libraries {ss}
if {[string match 6_* $stage]} {
  set ::clock_tree_built 1
}
read_constraints
if {[string match 6_* $stage]} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "6_final"} {
  read_spef $out/6_final.spef
} elseif {[string match 6_* $stage]} {
  set_rc
  estimate_parasitics -global_routing
} else {
  set_rc
  estimate_parasitics -placement
}

# the nets each change joins: the stop term's all-clean input in the
# partition, the limit event and the status write strobes at the top. The
# register file's own limit_event net is merged into the top's ev_limit once
# repair has taken out the buffer between them.
set sites [dict create \
  ldpc_part {stop_term {ctl_all_clean_q}} \
  bicm_top {limit_event {*/limit_event ev_limit} status_w1c {*/status_w1c*}}]

set channel [open $out/${stage}_eco_slack.rpt w]
set failures 0
dict for {site patterns} [dict get $sites $level] {
  set nets {}
  foreach pattern $patterns {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
      set name [$net getName]
      if {[string match $pattern [string map {\\ {}} $name]]} {
        lappend found [get_nets $name]
      }
    }
    lappend nets {*}$found
  }
  if {[llength $nets] == 0} {
    fail "ECO site $site: no net matches $patterns"
  }
  set paths [find_timing_paths -through $nets -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "ECO site $site: no timed path through [llength $nets] nets"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set line [format "%s: %d nets, worst setup slack %.1f ps at %s, reserve %.0f ps" \
    $site [llength $nets] $slack $endpoint $reserve_ps]
  puts $line
  puts $channel $line
  if {$slack < $reserve_ps} {
    incr failures
  }
}
close $channel
if {$failures} {
  fail "$failures ECO sites below the $reserve_ps ps reserve"
}
