source flow/setup.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corner_stage $pnr_dir/4_1_cts.odb
set block [ord::get_db_block]

set summary [open $report_dir/grt_summary.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

# M1 carries cell pins only, M8 and M9 are the chip's. Clock nets go on M4 to M7, whose resistance is near
# M5's, on which the tree was built and balanced (set_wire_rc -clock -layer M5): on M2 and M3 the far
# leaves of a long clock net came late (grt_05_clock_layers), which the balance had not seen
set_routing_layers -signal M2-M7 -clock M4-M7

# the placer leaves M3 the busiest layer and M4 nearly empty, so the lower layers give up more of their
# tracks and the router moves longer nets up, which leaves detailed routing room for pin access
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10
global_route -congestion_report_file $report_dir/grt_congestion.rpt -congestion_iterations 50 -verbose

estimate_parasitics -global_routing
note "grt: after global routing"
report_corner_slack note

# The tree was balanced on placement estimates; on the routed clock nets the clk registers came 13 ps
# further apart (cts_08 to grt_08: 37.3 to 50.8 ps at SS). The branches are balanced once more here on the
# global router's parasitics, delay cells only (flow/clock_balance.tcl), with the new nets routed between
# rounds.
source flow/clock_gate_clones.tcl
source flow/clock_balance.tcl
set balance_tolerance 8.0
proc note_spread {label} {
  lassign [clock_spread clk] spread low high count
  note [format "grt: clk %s: registers from %.1f to %.1f ps, spread %.1f ps" $label $low $high $spread]
}
set_propagated_clock [all_clocks]

# The tree's drivers are sized on the global router's parasitics too, ahead of the balance: the split of
# an upper net at the tree stage left clknet_1_1_0_clk_regs (a BUFx24, three loads over 55 x 83 um) at
# 16 fF on placement estimates, 25.6 fF and 77.6 ps at TT here (grt_11), and 62.0 ps at TT routed
# (route_05). One round of sizing between incremental routes, until none is left to do; a top-size buffer
# of a few loads gets a repeater on its longest branch (repeat_far_load), not a split.
for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  lassign [size_clock_round {clk cfg_clk} repeat] sized split unsized
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_sizing.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  note "grt: clock sizing round $round: $sized drivers sized up, $split repeaters, $unsized over [format %.0f $clock_slew_limit_ss] ps at SS left as they are"
  if {!$sized && !$split} {
    break
  }
}
note_spread "before the balance"
lassign [balance_target clk] target branch_count skipped
for {set round 1} {$round <= 5} {incr round} {
  global_route -start_incremental
  set delayed [balance_round clk $target]
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_balance.rpt
  estimate_parasitics -global_routing
  note_spread "balance round $round, $delayed tree inputs delayed"
  if {!$delayed} {
    break
  }
}
# the delay cells, made in the database directly, leave the estimator in a state that stops the repairs
# below (EST-0104, also after estimating again from the global routes alone); estimating from placement
# first and then from the global routes again clears it (tried on this stage's database)
estimate_parasitics -placement
estimate_parasitics -global_routing
note_spread "after the balance"
report_corner_slack note

# slew and capacitance on the routed parasitics: grt_03 left 24 slew misses here that nothing after this
# stage repaired; the margin covers the detailed router's longer wires
repair_design -slew_margin 10 -cap_margin 10

# Repair to a margin over the global router's estimate. In grt_03 detailed routing took 5.7 ps of setup
# (+3.0 to -2.7 ps at SS) and 5.9 ps of hold at FF (+4.9 to -1.0 ps) from this stage's figures, and a
# block's hold reads 4 to 6 ps worse in the chip's flat timing than alone: setup was repaired to 10 ps
# up to release 1.1 (30 ps since, below), and hold to 8 ps, 6 ps for the chip's flat timing and 2 ps for
# detailed routing (up to release 1.1 it was 12 ps, which the tree stage also added on placement
# estimates; the tree stage now repairs to the SDC's uncertainty alone)
set hold_margin 8.0
# Setup to 30 ps: on the rebuilt tree detailed routing took 27 ps from the global router's figure
# (route_05: +9.9 ps at global routing, -17.5 ps routed and extracted, on an engine-0 path whose capture
# clock sits under the derate of a 400 ps tree), and the ECO's own repair to +6.2 ps on the extracted
# parasitics came back at -11.3 ps after its routing (eco_10)
set setup_margin 30.0
if {[sta::worst_slack -max -corner slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 4
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# hold buffers lengthen some setup paths that share their endpoints, so setup is repaired once more
if {[sta::worst_slack -max -corner slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -max_passes 4
}

# ASAP7 has no antenna rules, the call keeps the step for kits that do
repair_antennas

# moved and new cells routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_incremental.rpt

estimate_parasitics -global_routing
note "grt: after repair"
report_corner_slack note
report_clock_arrivals note
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.txt
close $summary

global_connect
write_db $pnr_dir/5_1_grt.odb
