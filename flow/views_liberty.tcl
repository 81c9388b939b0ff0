source flow/views.tcl

set corner $::env(VIEWS_CORNER)
load_corner $corner
read_mode_sdc $::env(VIEWS_SDC)
write_timing_model -library_name snowfinch_mce_$corner -cell_name snowfinch_mce $views_dir/snowfinch_mce_$corner.lib
