source flow/setup.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corner_stage $::env(FLOW_FINISH_INPUT)
set block [ord::get_db_block]

# fill, no decaps: cells added after routing can break spacing to the wires already there
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# the database and DEF go out ahead of extraction, which drops the router's patches
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $pnr_dir/final.v

# slack from extracted parasitics, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/final.spef
}
set summary [open $report_dir/final_summary.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}
report_corner_slack note
report_clock_arrivals note
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
close $summary

# GDS: the DEF streamed by KLayout with the cells' layout merged in; the technology file names its LEFs
# relative to the DEF's folder, and streaming from elsewhere drops the vias with only a warning
set flow_home $::env(FLOW_HOME)
set stream_lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set stream_gds {}
foreach vt $vt_tags {
  lappend stream_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend stream_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach master $sram_masters {
  lappend stream_lefs $platform_dir/lef/$master.lef
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $flow_home/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $pnr_dir/final.lyt --lef-files {*}$stream_lefs --reference-dir $pnr_dir >@ stdout 2>@ stderr

# the register files ship no layout, so their cells stay empty in the stream
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=snowfinch_mce -rd in_def=$pnr_dir/final.def -rd in_files=$stream_gds \
  -rd seal_file= -rd out_file=$pnr_dir/final.gds -rd tech_file=$pnr_dir/final.lyt -rd layer_map= \
  -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
