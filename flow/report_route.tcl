source flow/setup.tcl
source flow/corners.tcl

set stage_odb $pnr_dir/final.odb
if {[info exists ::env(FLOW_REPORT_ODB)]} {
  set stage_odb $::env(FLOW_REPORT_ODB)
}
set ::clock_tree_built 1
load_corner_stage $stage_odb

# parasitics: the extracted ones where finish wrote them, else from the global routes
set spef [file rootname $stage_odb].spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# worst paths, one per group and corner
set excerpt [open $report_dir/route_paths.txt w]
foreach corner {slow fast} {
  puts $excerpt "$corner corner"
  puts $excerpt [format "  setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner]]
  puts $excerpt [format "  hold wns %.1f ps, tns %.1f ps" [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -min -corner $corner]]
}
close $excerpt
report_checks -path_delay max -group_path_count 3 -format end -digits 1 >> $report_dir/route_paths.txt
report_checks -path_delay min -group_path_count 3 -format end -digits 1 >> $report_dir/route_paths.txt
report_checks -path_delay max -digits 1 -fields {fanout} >> $report_dir/route_paths.txt

# congestion map from a global route of this session, and the layout
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  global_route -allow_congestion
}
if {[info exists ::env(FLOW_IMAGE)]} {
  gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width 480 $::env(FLOW_IMAGE)
    if {[info exists ::env(FLOW_CONGESTION_IMAGE)]} {
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Layers/*" visible false
      gui::set_display_controls "Heat Maps/Routing Congestion" visible true
      save_image -width 480 $::env(FLOW_CONGESTION_IMAGE)
    }
  } false
}
