source flow/setup.tcl

load_stage $pnr_dir/3_1_global_place.odb
estimate_parasitics -placement

# electrical rules first, then setup on the slow corner
# repair_design skips nets that case analysis holds constant, which would leave the clock gates' test enable
# unbuffered, so it runs with the scan controls free
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
# worst path only: with -repair_tns 100 the repair traded the worst path (-57.6 to -91.7 ps) for TNS
repair_timing -setup -repair_tns 0 -max_passes 10
report_worst_slack -max -digits 1
report_tns -digits 1

global_connect
write_db $pnr_dir/3_2_repair.odb
