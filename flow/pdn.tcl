source flow/common.tcl

read_db $out/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and the M5/M6 mesh, over the SRAMs too
if {$level eq "ldpc_part"} {
  define_pdn_grid -name core -pins M6
} else {
  define_pdn_grid -name core -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "ldpc_part"} {
  # SRAM supply pins are M4 bars, reached from the M5 straps above them
  define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # upper mesh over the whole die; the V6 and V8 cuts are spread to the
  # deck's spacing, which pdngen's default arrays break
  # M7 at the partitions' 5.4 um pin pitch: sign-off draws each partition
  # pin's current at the pin's middle, and at 10.8 um the M6 pin's run to
  # the nearest strap held most of the top's drop
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partitions join the M7 straps from their M6 supply pins
  define_pdn_grid -name partition -macro -cells ldpc_part -halo {0 0 0 0}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen

check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net: $message"
  }
}

write_db $out/3_pdn.odb
