source flow/setup.tcl

# detailed routing runs alone, so it takes 14 of the 15 cores
set_thread_count 14

read_db $pnr_dir/5_1_grt.odb
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
file delete -force $report_dir/route_drc.rpt
# passes after the twentieth move few markers at this size: the stage ends there and lists what is left,
# so that a database is written within the session's time
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 20 -verbose 1

# the marker count of the last pass
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set report [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "route: $violations violations left by the detailed router"
set summary [open $report_dir/route_summary.txt w]
puts $summary "violations $violations"
close $summary

check_antennas -report_file $report_dir/route_antennas.txt

global_connect
write_db $pnr_dir/5_2_route.odb
