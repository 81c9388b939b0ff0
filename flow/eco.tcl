source flow/setup.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corner_stage $pnr_dir/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

set summary [open $report_dir/eco_summary.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

# extraction rewrites every wire it reads and drops the router's patches, and the detailed router then
# loses pins on those nets and crashes, so each routed wire waits in its net's global wire meanwhile
define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
  global block platform_dir
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
      lappend held $net
    }
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach net $held {
    set copy [$net getGlobalWire]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net 0] append $copy
    odb::dbWire_destroy $copy
  }
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc failing_endpoints {corner min_max} {
  return [find_timing_paths -path_delay $min_max -corner $corner -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
}

proc report_eco_slack {} {
  report_corner_slack note
  foreach corner {slow fast} {
    note [format "%s: %d setup and %d hold endpoints failing" $corner \
      [llength [failing_endpoints $corner max]] [llength [failing_endpoints $corner min]]]
  }
}

extract_corners $pnr_dir/5_3_eco_routed.spef
note "eco: routed design, extracted"
report_eco_slack
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_routed_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_routed_hold_paths.txt

# nothing to mend: the routed database passes on unchanged
if {[sta::worst_slack -max -corner slow] >= 0 && [sta::worst_slack -min] >= 0} {
  note "eco: no violation, database copied"
  close $summary
  file copy -force $pnr_dir/5_2_route.odb $pnr_dir/5_3_eco.odb
  exit
}

# terminals and placement as routed, to find the nets that need new wires
proc net_terminals {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set routed_terminals([$net getName]) [net_terminals $net]
  }
}
foreach inst [$block getInsts] {
  set routed_place([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_buffers [count_buffers]

global_route -start_incremental

# sizing and pin swaps only: the global router's routes, read back from the guides, don't always reach
# the pins, so removing a buffer, which merges two routes, stops the repair with GRT-0703
set setup_moves {-skip_buffering -skip_buffer_removal}
repair_timing -setup -repair_tns 100 -max_passes 4 {*}$setup_moves
set setup_buffers [expr {[count_buffers] - $start_buffers}]
note "eco: after setup repair"
report_corner_slack note

# useful skew: a capturing flop whose setup miss sizing cannot close gets its clock delayed by buffers on
# its clock pin, as far as the paths it launches and the hold check at its input can give up that delay;
# the new clock nets carry no parasitics yet, hence the margin
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_slack {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] slack_max]
}

proc launch_slack {flops} {
  set slack 1e9
  foreach inst $flops {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set slack [expr {min($slack, [pin_slack $iterm])}]
      }
    }
  }
  return $slack
}

proc capture_slack {flops} {
  set slack 1e9
  foreach inst $flops {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set slack [expr {min($slack, [pin_slack $iterm])}]
      }
    }
  }
  return $slack
}

set skew_buffer BUFx2_ASAP7_75t_$primary_vt
set skew_margin 10.0
set skew_limit 6
array set skew_loads {}
foreach path_end [failing_endpoints slow max] {
  set pin [get_property $path_end endpoint]
  if {[$pin is_top_level_port] || [[get_property $path_end startpoint] is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] || [clock_iterm $inst] eq "NULL"} {
    continue
  }
  lappend skew_loads([[[clock_iterm $inst] getNet] getName]) [list $inst $pin]
}

set skew_count 0
foreach leaf [lsort [array names skew_loads]] {
  set flops {}
  set endpoints {}
  foreach entry $skew_loads($leaf) {
    lassign $entry inst pin
    if {[launch_slack [list $inst]] > $skew_margin && [get_property $pin slack_min] > $skew_margin} {
      lappend flops $inst
      lappend endpoints $pin
    }
  }
  set flops [lsort -unique $flops]
  if {![llength $flops]} {
    note "eco: no skew on $leaf, the launched paths or hold cannot give the delay"
    continue
  }

  set clock_iterms {}
  set x 0
  set y 0
  foreach inst $flops {
    lappend clock_iterms [clock_iterm $inst]
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set pins [lmap iterm $clock_iterms {sta::find_pin [$iterm getName]}]
  set location [list [um [expr {$x / [llength $flops]}]] [um [expr {$y / [llength $flops]}]]]
  set arrival [get_property [lindex $pins 0] arrival_max_rise]
  set before [capture_slack $flops]

  # a buffer at a time until the worst flop passes; one that fails the launched paths or the hold
  # check at the endpoint is taken out again
  set added 0
  while {$added < $skew_limit} {
    set source [[lindex $clock_iterms 0] getNet]
    insert_buffer -buffer_cell $skew_buffer -load_pins $pins -location $location -buffer_name eco_skew_$skew_count \
      -net_name eco_skew_clk_$skew_count
    incr skew_count
    set hold [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_min}]]
    if {[launch_slack $flops] < $skew_margin || $hold < $skew_margin} {
      set buffer [net_driver [[lindex $clock_iterms 0] getNet]]
      set buffered [[lindex $clock_iterms 0] getNet]
      foreach iterm $clock_iterms {
        $iterm disconnect
        $iterm connect $source
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered
      break
    }
    incr added
    if {[capture_slack $flops] >= 0} {
      break
    }
  }
  if {!$added} {
    note "eco: no skew on $leaf, one buffer already fails the launched paths or hold"
    continue
  }
  note [format "eco: %d flops on %s delayed by %.1f ps with %d %s, capture slack %.1f -> %.1f ps, launch slack %.1f ps" \
    [llength $flops] $leaf [expr {[get_property [lindex $pins 0] arrival_max_rise] - $arrival}] $added $skew_buffer \
    $before [capture_slack $flops] [launch_slack $flops]]
}
set skew_buffers [expr {[count_buffers] - $start_buffers - $setup_buffers}]

# hold with the scan controls free, as in the tree stage
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 5
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[count_buffers] - $start_buffers - $setup_buffers - $skew_buffers}]

if {[sta::worst_slack -max -corner slow] < 0} {
  repair_timing -setup -max_passes 4 {*}$setup_moves
}
note "eco: buffers added: setup $setup_buffers, skew $skew_buffers, hold $hold_buffers, total [expr {[count_buffers] - $start_buffers}]"

# only new and resized cells are legalized, the routed ones stay where they are
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists routed_place($name)] &&
      [lindex $routed_place($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of nets whose pins changed or moved are routed again
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![info exists routed_terminals($name)] || $routed_terminals($name) ne [net_terminals $net])} {
    dict set changed_nets $name $net
  }
}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed_place($name)] &&
      $routed_place($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "eco: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# a pin that loses its access point (DRT-1231) stops the router, on nets that the repair did not touch:
# their wires are destroyed too and the router runs again
file delete -force $report_dir/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1]} message]
  if {!$failed} {
    break
  }
  set blocked {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
    foreach word [split [string map {( " " ) " " , " "} $line]] {
      set iterm [$block findITerm [string trimright $word .]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set blocked [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  if {$message ne "DRT-1231" || ![dict size $blocked] || $attempt == 3} {
    error "detailed routing failed: $message"
  }
  foreach net [dict values $blocked] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "eco: DRT-1231 on [dict size $blocked] nets, their wires destroyed, routing again"
}

set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set report [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
note "eco: $violations violations left by the detailed router"

global_connect
write_db $pnr_dir/5_3_eco.odb

extract_corners $pnr_dir/5_3_eco.spef
note "eco: after repair and routing, extracted"
report_eco_slack
report_clock_arrivals note
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
close $summary
