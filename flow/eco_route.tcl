# The ECO's routing session: the nets that the ECO session (flow/eco.tcl) listed in eco_nets.txt have no wires
# in its database 5_3_eco_repaired.odb, and are routed here on the whole block, with every other net's wire in
# place as an ordinary routed wire and the guides of the ECO's incremental global route. The detailed router's
# incremental pass (rip-up mode 3 of drt::step_dr) routes the nets that have no wire and keeps the others;
# its repair passes (rip-up at markers) then mend what that leaves, rerouting any net at a marker, so the
# router keeps every rule of the technology LEF between all nets, the corner rules too. The checks of the
# routed layout follow in flow/eco_report.tcl, which passes it on as 5_3_eco.odb.
source flow/setup.tcl

# the session runs alone, after the ECO session has ended, so it takes 14 of the 15 cores as detailed routing does
set_thread_count 14
set start [clock seconds]

file delete -force $pnr_dir/5_3_eco_routed.odb
read_db $pnr_dir/5_3_eco_repaired.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set routed {}
set list [open $pnr_dir/eco_nets.txt]
foreach name [split [string trim [read $list]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name is not in the repaired database"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco route: net $name still has its wire"
  }
  if {![llength [$net getGuides]]} {
    error "eco route: net $name has no route guides"
  }
  dict set routed $name $net
}
close $list

set summary [open $report_dir/eco_route_summary.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

if {![dict size $routed]} {
  note "eco route: no net to route, database copied"
  close $summary
  file copy -force $pnr_dir/5_3_eco_repaired.odb $pnr_dir/5_3_eco_routed.odb
  exit
}

# every other signal net comes with its wire, which the incremental pass keeps
set unwired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $routed [$net getName]] &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unwired [$net getName]
  }
}
note "eco route: [llength $unwired] other nets with pins and no wire (the incremental pass routes them too): [lrange $unwired 0 9]"

note "eco route: [dict size $routed] nets to route"

file delete -force $report_dir/eco_drc.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 -single_step_dr
set pass_start [clock seconds]
drt::step_dr 7 0 3 8 0 8 0.8 3 1
note [format "eco route: incremental pass over %d nets, %d violations in %d s" [dict size $routed] \
  [drt::detailed_route_num_drvs] [expr {[clock seconds] - $pass_start}]]
# The repair passes follow the stock schedule's later passes (rip-up at markers, guides not binding) and stop
# once two in a row have left as many violations as before them, or after eighteen.
set best [drt::detailed_route_num_drvs]
set stalled 0
foreach offset {0 -2 -4 -1 -3 -5 0 -2 -4 -1 -3 -5 0 -2 -4 -1 -3 -5} {
  if {[drt::detailed_route_num_drvs] == 0 || $stalled >= 2} {
    break
  }
  set pass_start [clock seconds]
  drt::step_dr 7 $offset 8 8 32 8 0.8 0 0
  set count [drt::detailed_route_num_drvs]
  note "eco route: repair pass, $count violations in [expr {[clock seconds] - $pass_start}] s"
  if {$count < $best} {
    set best $count
    set stalled 0
  } else {
    incr stalled
  }
}
set violations [drt::detailed_route_num_drvs]
drt::step_end

set unrouted {}
foreach net [dict values $routed] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco route: [llength $unrouted] listed nets came back unrouted: [lrange $unrouted 0 9]"
}
note "eco route: [dict size $routed] nets routed in [expr {[clock seconds] - $start}] s, $violations violations left by the detailed router"
close $summary

check_antennas -report_file $report_dir/eco_antennas.txt
global_connect
write_db $pnr_dir/5_3_eco_routed.odb
