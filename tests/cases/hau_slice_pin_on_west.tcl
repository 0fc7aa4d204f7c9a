# The placed slice with one candidate pin moved to the west edge, which the floorplan check must refuse

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 / double([$block getDbUnitsPerMicron]) }]
place_pin -pin_name {bus0_data[0]} -layer M4 -location [list 0.096 $middle] -pin_size {0.192 0.024}
write_def $::env(BAD_DEF)
