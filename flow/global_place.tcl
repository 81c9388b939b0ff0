source flow/setup.tcl

load_stage $pnr_dir/2_3_scan.odb

# one tie cell per load, and a buffer at every port
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_$primary_vt/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_$primary_vt/H
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_vt

# buffer_ports skips inputs under case analysis
foreach port {test_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_$primary_vt \
    -buffer_name input_$port
}

set place_density 0.60
if {[info exists ::env(FLOW_PLACE_DENSITY)]} {
  set place_density $::env(FLOW_PLACE_DENSITY)
}
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

source flow/clock_gate_clones.tcl
clone_clock_gates
source flow/scan_stitch.tcl

# legalized already here, so the keep-out and tap checks of CI see every cell on a row
detailed_placement

global_connect
write_db $pnr_dir/3_1_global_place.odb
