read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set names {fft_valid ifft_valid}
set centers {}
foreach name $names {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend centers [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
}
foreach name $names center [lreverse $centers] {
  lassign $center x y layer
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.24 0.024} -placed_status
}
write_db $::env(CHECK_BAD_ODB)
