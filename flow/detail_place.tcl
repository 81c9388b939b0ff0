source flow/setup.tcl

load_stage $pnr_dir/3_2_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $pnr_dir/3_3_place.odb
