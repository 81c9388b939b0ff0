# The ECO's routed layout read again (5_3_eco_routed.odb, from flow/eco_route.tcl): the deck's corner rules on M2
# and M3 and the detailed router's own check of every tile of the layout, in the background, beside the
# extraction and the timing report at both corners. What the checks find is counted in eco_report.txt, and
# sign-off judges the layout; nothing here changes it. The database passes on as 5_3_eco.odb once the report
# is written.
set threads [thread_count]
source flow/setup.tcl
set_thread_count $threads
source flow/corners.tcl

set ::clock_tree_built 1
file delete -force $pnr_dir/5_3_eco.odb
load_corner_stage $pnr_dir/5_3_eco_routed.odb
set block [ord::get_db_block]

set summary [open $report_dir/eco_report.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

source flow/eco_checks.tcl
source flow/eco_markers.tcl

set tiles [layout_tiles]
set check_start [clock seconds]
set router_check [start_router_check final $tiles $pnr_dir/5_3_eco_routed.odb [expr {max(1, [thread_count] - 2)}]]
set deck_check [start_deck final]

extract_corners $pnr_dir/5_3_eco.spef
note "eco report: routed layout, extracted"
report_corner_slack note
foreach corner {slow fast} {
  note [format "eco report: %s: %d setup and %d hold endpoints failing" $corner \
    [llength [find_timing_paths -path_delay max -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]] \
    [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
}
report_clock_arrivals note
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt

# What the checks find is reported and left to sign-off: on the layout of eco_13 they found one corner-spacing
# marker (where the full route had one, M4 at (134.56, 44.38) um, put back at the same corner by the routing
# session) and eight end-of-line keep-outs between two nets, and sign-off's routing group passed on that
# layout with none of them.
set deck [finish_deck final $deck_check]
set router [finish_router_check final $router_check $tiles]
set corner 0
foreach marker $router {
  if {[lindex $marker 0] eq "Corner_Spacing"} {
    incr corner
  }
}
note [format "eco report: %d M2.S.6 and M3.S.6 markers between two nets; router check of %d tiles in %d s, %d markers between two nets, %d of them corner spacing (%d with one net left over both checks)" \
  [llength $deck] [llength $tiles] [expr {[clock seconds] - $check_start}] [llength $router] $corner $::markers_single]
foreach marker [concat $deck $router] {
  note "eco report: marker $marker"
}
close $summary
file copy -force $pnr_dir/5_3_eco_routed.odb $pnr_dir/5_3_eco.odb
