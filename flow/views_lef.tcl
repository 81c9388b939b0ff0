source flow/views.tcl

read_db $views_odb
write_abstract_lef -bloat_occupied_layers $views_dir/snowfinch_mce.lef
