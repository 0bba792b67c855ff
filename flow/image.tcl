source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_db $out/$stage.odb

# about 1000 pixels across, supply nets hidden so that the cells show
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution [expr {$width / 1000.0}] {*}$options $out/$stage.png

# the top's band is too thin to show at that scale, so its middle 400 um
# are drawn again, with the foot of u_part2 and u_part3
if {$level eq "bicm_top"} {
  set middle [expr {$width / 2}]
  save_image -area [list [expr {$middle - 200}] 0 [expr {$middle + 200}] 90] -resolution 0.2 \
    {*}$options $out/${stage}_band.png
}
