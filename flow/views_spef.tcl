source flow/views.tcl

read_db $views_odb
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  error "$views_odb has no routed net, so it can't be extracted"
}

# the rules hold one process model, so every corner gets the same nominal extraction
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set handle [open $rules]
set models [regexp -all -line {^DensityModel [0-9]+$} [read $handle]]
close $handle
if {$models != 1} {
  error "$rules holds $models process models, each needs its own corner here"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
foreach corner [dict keys $views_corners] {
  write_spef $views_dir/snowfinch_mce_$corner.spef
}

set note [open $views_dir/parasitics.txt w]
puts $note "The extraction rules ([file tail $rules]) hold one process model, DensityModel 0, at nominal RC."
puts $note "snowfinch_mce_slow.spef, snowfinch_mce_fast.spef and snowfinch_mce_typical.spef are therefore the same"
puts $note "extraction under three names. The corners differ only in their Liberty views."
puts $note "Extracted from $views_odb, in which $routed nets carry wires."
close $note
