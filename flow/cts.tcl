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
# Only the clock ports' nets get a tree: each clone of a clock gate drives its cluster of at most 24
# registers itself (flow/clock_gate_clones.tcl), sized below for the transition limit, since a leaf buffer
# under every clone (cts_10) cost a BUFx12 a cluster and half the clock network's power again over
# release 1.1; the builder then leaves the gated branches unbalanced, which the balance below takes on
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $clock_buffer -root_buf $clock_buffer \
  -balance_levels -dont_use_dummy_load -clk_nets {clk cfg_clk}
set tree_buffers [expr {[count_buffers] - $start_buffers}]

# each clock port drives a strong buffer at its pin, ahead of the tree's root (flow/clock_balance.tcl)
source flow/clock_gate_clones.tcl
source flow/clock_balance.tcl
buffer_clock_port clk
buffer_clock_port cfg_clk
# and the trunk's long wires get a repeater at their middle (flow/clock_balance.tcl)
repeat_trunk_nets {clk cfg_clk}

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

# each SRAM clock pin gets a buffer of its own just outside the macro's halo, fed from the nearest leaf
# of the register tree; the balance below then sets its arrival as planned, sram_lead ahead of the registers
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set sram_index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach net [tree_leaf_nets [$block findNet $root_name]] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![string match sram_clock_* [$net getName]]} {
      lassign [$driver getAvgXY] found x y
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$net getName] $net]
    }
  }
  if {![llength $candidates]} {
    error "no leaf net of $root_name found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $candidates]] 0] distance leaf_name leaf
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_$primary_vt] sram_clock_buffer_$sram_index]
  set pin_net [odb::dbNet_create $block sram_clock_$sram_index]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  $buffer setLocation [expr {$pin_x - [dbu [expr {$macro_halo_x + 1.0}]]}] $pin_y
  $buffer setPlacementStatus PLACED
  incr sram_index
  note [format "cts: %s/%s on its own buffer %s, fed from %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] $leaf_name [um $distance]]
}

# drivers sized for the clock transition limit, then the tree balanced by delay, branch by branch, and sized
# once more for the loads that the balance moved (flow/clock_balance.tcl)
size_clock_drivers {clk cfg_clk}
balance_clock clk
balance_clock cfg_clk
# the late branches that the balance moved load their new nets: those drivers are sized up or split, which
# moves some branches by up to 30 ps (cts_07), so the balance runs once more, without moves, delaying
# only a branch more than half a delay cell early
size_clock_drivers {clk cfg_clk}
set balance_moves 0
set balance_tolerance 8.0
balance_clock clk
balance_clock cfg_clk
lassign [clock_spread clk] spread low high count
note [format "clock balance clk after sizing: registers from %.1f to %.1f ps, spread %.1f ps" $low $high $spread]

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

# hold with the scan controls free, so the shift paths are repaired too. No margin over the SDC's hold
# uncertainty here: global routing repairs hold again to its margin on routed parasitics, and the tree
# stage's own 12 ps margin (up to release 1.1) bought buffers on placement estimates for paths that the
# routed wires then gave the delay anyway
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the repairs leave two upper nets of the register tree at up to 98 ps at TT (cts_11): a last sizing pass
size_clock_drivers {clk cfg_clk} 0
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
