source flow/views.tcl

set views_lef $views_dir/snowfinch_mce.lef
file delete $views_lef
read_db $views_odb

set notch_dir $views_dir/notches
file mkdir $notch_dir
write_abstract_lef -bloat_occupied_layers $notch_dir/abstract.lef

# A placed database has no stream to prove notches against, so its abstract keeps the whole obstruction.
if {!$views_routed} {
  file copy -force $notch_dir/abstract.lef $views_lef
  puts "views lef: placed database, obstruction left whole over the edge pins"
  exit
}

# minimum spacing, minimum width and spacing to a wide wire by routing layer
set dbu_per_um [[[ord::get_db] getTech] getDbUnitsPerMicron]
set handle [open $notch_dir/spacing.txt w]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set wide_spacing [$layer getSpacing [expr {100 * $dbu_per_um}] [expr {100 * $dbu_per_um}]]
    puts $handle [format "%s %g %g %g" [$layer getName] [expr {double([$layer getSpacing]) / $dbu_per_um}] \
      [expr {double([$layer getWidth]) / $dbu_per_um}] [expr {double($wide_spacing) / $dbu_per_um}]]
  }
}
close $handle

# the SRAMs stream as empty cells, so their boxes stand in for their shapes
set handle [open $notch_dir/blocks.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corners {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      lappend corners [expr {double($value) / $dbu_per_um}]
    }
    puts $handle "[$inst getName] [[$inst getMaster] getName] $corners"
  }
}
close $handle

# obstruction cut back around the edge pins, each notch proven empty in the stream
set views_gds $pnr_dir/final.gds
if {[info exists ::env(VIEWS_GDS)]} {
  set views_gds $::env(VIEWS_GDS)
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/views_lef_notches.py --abstract $notch_dir/abstract.lef --output $views_lef \
  --spacing $notch_dir/spacing.txt --blocks $notch_dir/blocks.txt --gds $views_gds \
  --layer-map $platform_dir/KLayout/asap7.lyt >@ stdout 2>@ stderr
