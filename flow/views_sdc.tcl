source flow/views.tcl

# constraints as read after the tree, at the slow corner, so that the port budgets carry their reference pins
set mode $::env(VIEWS_MODE)
load_corner slow
read_mode_sdc constraints/$mode.sdc
write_sdc -no_timestamp -digits 3 $views_dir/snowfinch_mce_$mode.sdc
