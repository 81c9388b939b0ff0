set odb $::env(PIN_LIST_ODB)
set csv_file $::env(PIN_LIST_CSV)

read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu_per_um [$block getDbUnitsPerMicron]

# each pin goes to the die edge it touches, supplies stay in the LEF
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "[$bterm getName] has [llength $bpins] pins"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] eq "NONE"} {
    error "[$bterm getName] is not placed"
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
    set width [$box getDY]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
    set width [$box getDY]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
    set width [$box getDX]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
    set width [$box getDX]
  } else {
    error "[$bterm getName] touches no die edge"
  }
  set direction [string tolower [$bterm getIoType]]
  set layer [[$box getTechLayer] getName]
  lappend rows [list [lsearch {west north south east} $edge] $along [$bterm getName] $direction $edge $layer \
    [format %.3f [expr {$x / $dbu_per_um}]] [format %.3f [expr {$y / $dbu_per_um}]] \
    [format %.3f [expr {double($width) / $dbu_per_um}]]]
}

# west and east edges run south to north, north and south edges west to east
set csv [open $csv_file w]
puts $csv "port,direction,edge,layer,x_um,y_um,width_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  puts $csv [join [lrange $row 2 end] ,]
}
close $csv
puts "pin list: [llength $rows] ports in $csv_file"
