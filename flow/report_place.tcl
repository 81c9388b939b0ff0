source flow/setup.tcl

set stage_odb $pnr_dir/3_3_place.odb
if {[info exists ::env(FLOW_REPORT_ODB)]} {
  set stage_odb $::env(FLOW_REPORT_ODB)
}
load_stage $stage_odb
set block [ord::get_db_block]
estimate_parasitics -placement

set summary [open $report_dir/place_summary.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

# timing at the slow corner, ideal clocks
note [format "setup wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
note [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
note [format "hold wns %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1 > $report_dir/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold_paths.txt
# worst setup path into each unit, the unit being the endpoint register's hierarchy
proc unit_of {pin_name} {
  set instance [file dirname $pin_name]
  regsub {/.*$} $instance {} instance
  set parts [split $instance .]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 end-1] .]
}
set unit_paths [open $report_dir/place_unit_paths.txt w]
set seen {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
  set endpoint [get_full_name [$path_end pin]]
  set unit [unit_of $endpoint]
  dict incr seen $unit
  if {[dict get $seen $unit] > 1} {
    continue
  }
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set levels -1
  set started 0
  foreach pin [lreverse [$path pins]] {
    if {$pin eq $start_pin} {
      set started 1
    }
    if {$started && [$pin is_driver]} {
      incr levels
    }
  }
  dict set worst $unit [format "%8.1f ps %3d levels  %s -> %s" [sta::time_sta_ui [$path_end slack]] $levels \
    [get_full_name $start_pin] $endpoint]
}
foreach unit [dict keys $seen] {
  puts $unit_paths [format "%-40s %5d failing endpoints, worst %s" $unit [dict get $seen $unit] [dict get $worst $unit]]
}
close $unit_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

report_cells note

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
note [format "core %.1f um2, utilization %.1f%% (cells and macros over the core)" $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# regions west to east, bounded by the macro columns and their keep-outs
proc column_span {master_name} {
  global macro_halo_x
  set x0 1e12
  set x1 -1e12
  foreach inst [macro_instances $master_name] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
  }
  return [list [expr {$x0 - $macro_halo_x}] [expr {$x1 + $macro_halo_x}]]
}
lassign [column_span fakeregfile_128x64] w1_x0 w1_x1
lassign [column_span fakeregfile_64x64] w2_x0 w2_x1
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set regions [list \
  "data strip" $core_x0 $w1_x0 \
  "column W1 ends" $w1_x0 $w1_x1 \
  channel $w1_x1 $w2_x0 \
  "column W2 ends" $w2_x0 $w2_x1 \
  "update region" $w2_x1 $core_x1]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}
foreach {label x0 x1} $regions {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [overlap $x0 $x1 [um [$box xMin]] [um [$box xMax]]]
    set row_area [expr {$row_area + $width * [um [$box dy]]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set width [overlap $x0 $x1 [um [$box xMin]] [um [$box xMax]]]
    set used [expr {$used + $width * [um [$box getDY]]}]
  }
  set percent [expr {$row_area > 0 ? 100.0 * $used / $row_area : 0.0}]
  note [format "region %-15s x %6.1f to %6.1f um: %7.1f of %7.1f um2 rows, %.1f%%" $label $x0 $x1 $used $row_area $percent]
}

# congestion estimate from the global router
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
close $summary

# layout picture
if {[info exists ::env(FLOW_IMAGE)]} {
  gui::show "source flow/place_image.tcl" false
}
