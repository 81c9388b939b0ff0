source flow/setup.tcl
source flow/corners.tcl

load_corner_stage $pnr_dir/3_3_place.odb
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set start_buffers [count_buffers]

set summary [open $report_dir/cts_summary.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

# the SRAMs leave the clock nets before the tree is built, otherwise the builder gives them a
# macro tree of their own that clocks them about 150 ps ahead of the registers
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
note "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock nets"

# clock tree
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
# the builder picks its dummy loads from the fast library, which has no physical master (CTS-0118)
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $clock_buffer -root_buf $clock_buffer \
  -balance_levels -dont_use_dummy_load
set tree_buffers [expr {[count_buffers] - $start_buffers}]

# leaf nets of a tree: clock nets reached from the root through the tree's buffers that
# drive register clock pins, gated branches excluded
proc tree_leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master_name]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# latest arrival of the rising clock edge at a pin
proc clock_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival 1e9
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock prop\)} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      set arrival [expr {$arrival == 1e9 ? $time : max($arrival, $time)}]
    }
  }
  $paths finish
  return $arrival
}

# each SRAM clock pin joins the register tree at a leaf near it; of the leaves up to 15 um further than
# the nearest one the earliest is taken, since the SRAM inputs need about 50 ps of hold
estimate_parasitics -placement
set_propagated_clock [all_clocks]
sta::worst_slack -max
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach net [tree_leaf_nets [$block findNet $root_name]] {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $driver]
    }
  }
  if {![llength $candidates]} {
    error "no leaf net of $root_name found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set candidates [lsort -real -index 0 $candidates]
  set radius [expr {[lindex $candidates 0 0] + [dbu 15.0]}]
  set best {}
  foreach candidate $candidates {
    lassign $candidate distance net driver
    if {$distance > $radius} {
      break
    }
    set arrival [clock_arrival $driver]
    if {![llength $best] || $arrival < [lindex $best 0]} {
      set best [list $arrival $net $distance]
    }
  }
  lassign $best arrival net distance
  $iterm connect $net
  note [format "cts: %s/%s on %s, %.1f um from its driver, %.1f ps at the driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [um $distance] $arrival]
}

# port budgets now follow the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
note "cts: tree built, before repair"
report_corner_slack note

repair_design
set design_buffers [expr {[count_buffers] - $start_buffers - $tree_buffers}]

repair_timing -setup -repair_tns 100 -max_passes 4
set setup_buffers [expr {[count_buffers] - $start_buffers - $tree_buffers - $design_buffers}]

# hold with the scan controls free, so the shift paths are repaired too; the margin leaves room for the
# buffers that the SRAM inputs need near their pins
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[count_buffers] - $start_buffers - $tree_buffers - $design_buffers - $setup_buffers}]

detailed_placement
check_placement -verbose
global_connect
write_db $pnr_dir/4_1_cts.odb

# reports
estimate_parasitics -placement
note "cts: after repair and legalization"
report_corner_slack note
report_clock_arrivals note
report_clock_skew -setup > $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt
note "cts: buffers added: tree $tree_buffers, design $design_buffers, setup $setup_buffers, hold $hold_buffers"
note "cts: cells [llength [$block getInsts]], [expr {[llength [$block getInsts]] - $start_cells}] more than placement"
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
close $summary
