# the thread count given on the command line, which setup.tcl would raise
set threads [thread_count]
source flow/setup.tcl
set_thread_count $threads
source flow/corners.tcl
# the typical corner as well, for the clock transitions, whose limit is given at TT (below)
set flow_corners {slow SS fast FF typical TT}

set ::clock_tree_built 1
file delete -force $pnr_dir/5_3_eco.odb $pnr_dir/5_3_eco_repaired.odb $pnr_dir/eco_nets.txt
load_corner_stage $pnr_dir/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set summary [open $report_dir/eco_summary.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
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

source flow/eco_checks.tcl
source flow/eco_markers.tcl

# The router's check also reads the whole routed layout, tile by tile, in the background beside the deck, the
# extraction and the repair: the full detailed route leaves corner-spacing violations of its own (one on M3,
# between _047588_ and net11270, was left after eco_09 away from every shape that the ECO added, and sign-off's
# routing check failed on it in run signoff_corner_09). Its markers join the deck's, and their nets are routed
# again with the changed nets. Only its corner-spacing markers count: the full route's other markers in
# these tiles (15 end-of-line keep-outs in the first release run) were not in sign-off's routing check of the
# same route with eco_09, and routing their nets again under obstructions left a short that three sessions
# could not mend.
set routed_tiles [layout_tiles]
set routed_check_start [clock seconds]
set routed_check [start_router_check routed $routed_tiles $pnr_dir/5_2_route.odb [expr {max(1, [thread_count] - 2)}]]
proc routed_router_markers {} {
  global routed_check routed_tiles routed_check_start
  if {![info exists ::routed_router]} {
    set markers [finish_router_check routed $routed_check $routed_tiles]
    set ::routed_router {}
    foreach marker $markers {
      if {[lindex $marker 0] eq "Corner_Spacing"} {
        lappend ::routed_router $marker
      }
    }
    note [format "eco: router check of the routed layout, %d tiles in %d s, %d markers between two nets, %d of them corner spacing" \
      [llength $routed_tiles] [expr {[clock seconds] - $routed_check_start}] [llength $markers] [llength $::routed_router]]
  }
  return $::routed_router
}

set routed_corners [deck_markers routed]
note "eco: [llength $routed_corners] M2.S.6 and M3.S.6 markers between two nets on the routed layout ($::markers_single with one net left)"

extract_corners $pnr_dir/5_3_eco_routed.spef
note "eco: routed design, extracted"
report_eco_slack
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_routed_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_routed_hold_paths.txt

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
note [format "eco: %d slew and %d capacitance misses on the extracted parasitics" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# hold of the shift links too, as the repair judges it
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set free_hold [sta::worst_slack -min]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
note [format "eco: worst hold with the scan controls free %.1f ps" $free_hold]

# Clock sinks whose transition is set by a long wire (see the splitting of long nets below), judged at TT
# against the specification's limit of 60 ps there. Up to release 1.1 the rule read 55 ps at SS, which
# holds for a wire-set transition (the same within 3 ps at SS, TT and FF); the rebuilt tree's clock gate
# clones drive their clusters themselves, and their transitions are set by the driver: 55 to 65 ps at SS
# and at most 57.8 ps at TT on the routed layout of route_05, where the SS rule found 8,455 sinks to
# buffer. No margin below the limit: a buffer delays its sinks by about 30 ps, and on route_05 (eco_10) a
# rule of 55 ps at TT buffered seven sinks at 57.8 ps and took the clk spread at SS from 42.8 to 58.8 ps.
set split_clock_slew 60.0
array set typical_keys {-corner typical}
set typical_scenes [sta::parse_scenes_or_all typical_keys]
proc typical_slew {pin} {
  global typical_scenes
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [string trim [$vertex slew_scenes_string $edge $typical_scenes max 0 2]]
      if {![string is double -strict $text]} {
        error "eco: unparsed slew '$text' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}
proc slow_clock_sinks {} {
  global split_clock_slew
  set slow {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[typical_slew $pin] > $split_clock_slew} {
      lappend slow $pin
    }
  }
  return $slow
}
note [format "eco: %d clock sinks over %.0f ps at TT" [llength [slow_clock_sinks]] $split_clock_slew]

# nothing to mend: the routed database passes on unchanged
if {[sta::worst_slack -max -corner slow] >= 0 && [sta::worst_slack -min] >= 0 && $free_hold >= 0 &&
    [electrical_misses] == 0 && ![llength $routed_corners] && ![llength [slow_clock_sinks]] &&
    ![llength [routed_router_markers]]} {
  note "eco: no violation, database copied with no net to route"
  close $summary
  file copy -force $pnr_dir/5_2_route.odb $pnr_dir/5_3_eco_repaired.odb
  close [open $pnr_dir/eco_nets.txt w]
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
    set routed_wire([$net getName]) [expr {[$net getWire] ne "NULL"}]
  }
}
foreach inst [$block getInsts] {
  set routed_place([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_buffers [count_buffers]

global_route -start_incremental

# Long nets by location, on the extracted parasitics, before the design repair: repair_design here sees
# wire-load models only (EST-0027), not the routed wires, and left the scan enable of engine 0 (one BUFx24
# over 68 flops, 376 ps at SS in signoff_02) as it was. Each net with a slew miss is split: its loads are
# halved by location, along the longer side, until a group has at most split_loads loads within
# split_span um, and each group gets a buffer at its centre. A clock sink over split_clock_slew has the far
# sinks of its net grouped the same way. Behind a clock gate each group gets a copy of the gate (below);
# elsewhere it gets a buffer and no repeater, so that the sinks gain one buffer's delay and the hold repair
# has little to add (a repeater as well left a cfg_clk input path at
# -0.7 ps of hold at FF in eco_04): the cfg_clk leaf behind max_length11441 ran 95 um to 14 sinks at 108 ps against 60 ps at TT in signoff_02. Slews on
# those wires are set by the wire, within 3 ps at SS, TT and FF, so the slow corner's figure stands for TT.
set split_loads 12
set split_span 30.0
# a group whose centre lies further than this from its net's driver (um, Manhattan) gets its buffer half-way
set split_far 60.0
set split_buffer BUFx6f_ASAP7_75t_$primary_vt
set eco_hold_margin 5.0
# the SDC's hold uncertainty of both clocks
set sink_hold_uncertainty 8.0
set buffered_clock_pins {}
set split_clock_buffer BUFx12_ASAP7_75t_$primary_vt

proc iterm_xy {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [um $x] [um $y]]
}

proc group_loads {iterms limit span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $limit && $width + $height <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_xy $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [group_loads $first $limit $span] [group_loads $second $limit $span]]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set split_count 0
proc split_insert {cell iterms location} {
  global split_count
  set pins [lmap iterm $iterms {sta::find_pin [$iterm getName]}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name eco_split_$split_count \
    -net_name eco_split_net_$split_count
  incr split_count
  # the buffer is the new driver of the loads (insert_buffer may add a number to the names it is given)
  return [[net_driver_iterm [[lindex $iterms 0] getNet]] getInst]
}

# a clock gate's far sinks get a copy of the gate at their centre, driven as the gate is, so that they keep
# the gate's own insertion delay: a buffer behind the gate delayed them by about 30 ps and took the clk
# spread at SS to 68.5 ps in release_08
proc clone_clock_gate {gate iterms location} {
  global split_count
  set block [ord::get_db_block]
  while {[$block findInst eco_gate_$split_count] ne "NULL" || [$block findNet eco_gate_net_$split_count] ne "NULL"} {
    incr split_count
  }
  set copy [odb::dbInst_create $block [$gate getMaster] eco_gate_$split_count]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block eco_gate_net_$split_count]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign $location x y
  $copy setLocation [dbu $x] [dbu $y]
  $copy setPlacementStatus PLACED
  incr split_count
  return $copy
}

proc slew_violator_pins {} {
  global report_dir
  set file_name $report_dir/eco_slew_violators.txt
  report_check_types -max_slew -violators > $file_name
  set file [open $file_name]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin]} {
      lappend pins [string map {\\ ""} $pin]
    } elseif {[regexp {^\S+\s+[0-9.]} $line]} {
      error "eco: unparsed line in $file_name: $line"
    }
  }
  close $file
  return $pins
}

proc pin_iterm {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no pin $name"
  }
  return [lindex [sta::sta_to_db_pin $pin] 0]
}

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set split_nets {}
foreach name [slew_violator_pins] {
  set iterm [pin_iterm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "CLOCK" && [net_driver_iterm $net] ne "NULL"} {
    dict set split_nets [$net getName] $net
  }
}
foreach net [dict values $split_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [group_loads $loads $split_loads $split_span]
  if {[llength $groups] < 2} {
    # one tight group far from its driver: a repeater half-way
    lassign [iterm_xy [net_driver_iterm $net]] dx dy
    lassign [centre $loads] cx cy
    split_insert $split_buffer $loads [list [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]]
    note [format "eco: %s, %d loads, repeater half-way" [$net getName] [llength $loads]]
    continue
  }
  # a group far from the driver gets its buffer half-way, as one far group does: at its centre the buffer
  # left the wire up to it on the driver, and a scan flop's QN drove 104 um to it at 325 ps at SS
  lassign [iterm_xy [net_driver_iterm $net]] dx dy
  foreach group $groups {
    lassign [centre $group] cx cy
    if {abs($cx - $dx) + abs($cy - $dy) > $split_far} {
      split_insert $split_buffer $group [list [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]]
    } else {
      split_insert $split_buffer $group [list $cx $cy]
    }
  }
  note [format "eco: %s split, %d loads in %d groups of %s" [$net getName] [llength $loads] [llength $groups] $split_buffer]
}

set slow_sinks {}
foreach pin [slow_clock_sinks] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict lappend slow_sinks [[$iterm getNet] getName] $iterm
  }
}
dict for {net_name iterms} $slow_sinks {
  set driver [net_driver_iterm [[ord::get_db_block] findNet $net_name]]
  if {$driver eq "NULL"} {
    error "eco: clock net $net_name has no driving cell"
  }
  set worst [tcl::mathfunc::max {*}[lmap iterm $iterms {typical_slew [sta::find_pin [$iterm getName]]}]]
  set gate [$driver getInst]
  foreach group [group_loads $iterms $split_loads $split_span] {
    lassign [centre $group] cx cy
    if {[string match ICG* [[$gate getMaster] getName]]} {
      clone_clock_gate $gate $group [list $cx $cy]
      set kind "a copy of its gate"
    } else {
      split_insert $split_clock_buffer $group [list $cx $cy]
      set kind "buffered"
    }
    foreach iterm $group {
      lappend buffered_clock_pins [sta::find_pin [$iterm getName]]
    }
    lassign [iterm_xy $driver] dx dy
    note [format "eco: clock net %s, %d sinks up to %.1f ps, %s at (%.1f, %.1f) %.1f um from its driver" \
      $net_name [llength $group] $worst $kind $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}]]
  }
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
note "eco: $split_count cells placed by location"

# slew and capacitance on the extracted parasitics first, which the timing repair then sees; with the
# scan controls free, because repair_design skips the nets that case analysis holds constant, and those
# carry most of the misses (scan_en at the engines' flops in grt_04)
if {[electrical_misses]} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  note [format "eco: after design repair, %d slew and %d capacitance misses" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
set design_buffers [expr {[count_buffers] - $start_buffers}]

# sizing and pin swaps only: the global router's routes, read back from the guides, don't always reach
# the pins, so removing a buffer, which merges two routes, stops the repair with GRT-0703
set setup_moves {-skip_buffering -skip_buffer_removal}
repair_timing -setup -repair_tns 100 -max_passes 4 {*}$setup_moves
set setup_buffers [expr {[count_buffers] - $start_buffers - $design_buffers}]
note "eco: after setup repair"
report_corner_slack note

# useful skew: a capturing flop whose setup miss sizing cannot close gets its clock delayed by buffers on
# its clock pin, as far as the paths it launches and the hold checks at its inputs can give up that delay.
# Setup is judged in functional mode at the failing data pins, hold with scan_en and test_mode free at
# every input of the flop (scan input and enable too), as the hold repair judges it. The new clock nets
# carry no parasitics yet, hence the margin.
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

proc pin_slack {iterm min_max} {
  return [get_property [sta::find_pin [$iterm getName]] slack_$min_max]
}

proc launch_slack {flops} {
  set slack 1e9
  foreach inst $flops {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set slack [expr {min($slack, [pin_slack $iterm max])}]
      }
    }
  }
  return $slack
}

proc hold_slack {flops} {
  set slack 1e9
  foreach inst $flops {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set slack [expr {min($slack, [pin_slack $iterm min])}]
      }
    }
  }
  return $slack
}

proc capture_slack {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
}

set skew_buffer BUFx2_ASAP7_75t_$primary_vt
set skew_margin 10.0
set skew_limit 6

# the plan holds the clk spread over every register and SRAM clock pin to 50 ps at SS: a delayed flop's
# clock stays within skew_spread_limit of the earliest clk pin, 8 ps short of the plan's figure for the
# new nets' missing parasitics and the derate in these arrivals
set skew_spread_limit 42.0
proc clk_sink_pins {} {
  set pins [all_registers -clock clk -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend pins [sta::find_pin [$iterm getName]]
        }
      }
    }
  }
  return $pins
}
set clk_earliest [tcl::mathfunc::min {*}[lmap pin [clk_sink_pins] {get_property $pin arrival_max_rise}]]
set skew_ceiling [expr {$clk_earliest + $skew_spread_limit}]
note [format "eco: earliest clk arrival %.1f ps, a delayed clock stays at or below %.1f ps" $clk_earliest $skew_ceiling]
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

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set skew_count 0
foreach leaf [lsort [array names skew_loads]] {
  set flops {}
  set endpoints {}
  foreach entry $skew_loads($leaf) {
    lassign $entry inst pin
    if {[launch_slack [list $inst]] > $skew_margin && [hold_slack [list $inst]] > $skew_margin} {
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
  set before [capture_slack $endpoints]

  # a buffer at a time until the worst endpoint passes; one that fails the launched paths or a hold
  # check at the flops is taken out again
  set added 0
  while {$added < $skew_limit} {
    set source [[lindex $clock_iterms 0] getNet]
    insert_buffer -buffer_cell $skew_buffer -load_pins $pins -location $location -buffer_name eco_skew_$skew_count \
      -net_name eco_skew_clk_$skew_count
    incr skew_count
    set launch [launch_slack $flops]
    set hold [hold_slack $flops]
    set delayed_arrival [get_property [lindex $pins 0] arrival_max_rise]
    if {$launch < $skew_margin || $hold < $skew_margin || $delayed_arrival > $skew_ceiling} {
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
    if {[capture_slack $endpoints] >= 0} {
      break
    }
  }
  if {!$added} {
    note [format "eco: no skew on %s, one buffer leaves launch slack %.1f ps, hold slack %.1f ps and the clock at %.1f ps" $leaf $launch $hold $delayed_arrival]
    continue
  }
  note [format "eco: %d flops on %s delayed by %.1f ps with %d %s, capture slack %.1f -> %.1f ps, launch slack %.1f ps, hold slack %.1f ps" \
    [llength $flops] $leaf [expr {[get_property [lindex $pins 0] arrival_max_rise] - $arrival}] $added $skew_buffer \
    $before [capture_slack $endpoints] [launch_slack $flops] [hold_slack $flops]]
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set skew_buffers [expr {[count_buffers] - $start_buffers - $design_buffers - $setup_buffers}]

# hold with the scan controls free, as in the tree stage. The nets that this stage changed have no
# parasitics until it extracts again, so the clock of a sink behind a new clock buffer reads early: in eco_04
# a cfg_clk input path into such a sink came out at -0.7 ps at FF. Those sinks get 20 ps more hold
# uncertainty for this repair alone. (A margin of 12 ps on every endpoint instead added 258 hold buffers and
# 544 nets to route in a first start of eco_05, which was stopped.)
foreach pin $buffered_clock_pins {
  set_clock_uncertainty -hold [expr {$sink_hold_uncertainty + 20.0}] $pin
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
foreach pin $buffered_clock_pins {
  set_clock_uncertainty -hold $sink_hold_uncertainty $pin
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[count_buffers] - $start_buffers - $design_buffers - $setup_buffers - $skew_buffers}]

if {[sta::worst_slack -max -corner slow] < 0} {
  repair_timing -setup -max_passes 4 {*}$setup_moves
}
note "eco: buffers added: design $design_buffers, setup $setup_buffers, skew $skew_buffers, hold $hold_buffers, total [expr {[count_buffers] - $start_buffers}]"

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
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed_place($name)] &&
      $routed_place($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  lappend changed_cells $inst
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
note "eco: [llength $changed_cells] cells new, resized or moved, [dict size $changed_nets] nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# nets whose pins came back as they were can still have lost their wires on the way (a buffer tried and
# taken out again), and are routed too
set unwired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $changed_nets $name] && [info exists routed_wire($name)] &&
      $routed_wire($name) && [$net getWire] eq "NULL"} {
    dict set changed_nets $name $net
    incr unwired
  }
}
note "eco: $unwired nets with unchanged pins lost their wires and are routed again"

# The nets to route: the changed ones, and at each marker between two nets that the checks found on the
# routed layout (the deck's corner rules, the router's corner spacing), the net that this stage changed, else
# the one with fewer guides. Their wires are off, and the routing session (flow/eco_route.tcl) routes them on
# the whole block with every other wire in place as an ordinary routed wire, so that the router keeps every
# rule between them. Up to release_06 the stage routed them in a session of its own that held every other
# wire as special wiring, against which the router keeps no corner rule; its rounds of repair under
# obstructions did not converge in the register file (release_06), nor did routing the whole neighbourhood
# of a marker again (eco_12: 23, 1, 25 and 34 markers in the first four rounds, all between a routed net and
# a held one).
set route_nets {}
foreach net [dict values $changed_nets] {
  if {[llength [$net getGuides]]} {
    dict set route_nets [$net getName] $net
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: net [$net getName] has no route guides"
  }
}
set marker_nets 0
foreach marker [concat $routed_corners [routed_router_markers]] {
  lassign $marker rule layer x1 y1 x2 y2 names
  set chosen NULL
  set chosen_ours 0
  foreach name $names {
    set net [find_marker_net $name]
    if {$net eq "NULL" || [$net isSpecial] || ![llength [$net getGuides]]} {
      continue
    }
    set ours [dict exists $changed_nets [$net getName]]
    if {$chosen eq "NULL" || $ours > $chosen_ours ||
        ($ours == $chosen_ours && [llength [$net getGuides]] < [llength [$chosen getGuides]])} {
      set chosen $net
      set chosen_ours $ours
    }
  }
  if {$chosen eq "NULL"} {
    note "eco: no signal net to route again at $rule on $layer at ($x1, $y1) um: $names"
    continue
  }
  if {![dict exists $route_nets [$chosen getName]]} {
    if {[$chosen getWire] ne "NULL"} {
      odb::dbWire_destroy [$chosen getWire]
    }
    dict set route_nets [$chosen getName] $chosen
    incr marker_nets
  }
}
note "eco: [dict size $route_nets] nets to route, $marker_nets of them at markers of the routed layout"
set file [open $pnr_dir/eco_nets.txt w]
foreach name [dict keys $route_nets] {
  puts $file $name
}
close $file

global_connect
write_db $pnr_dir/5_3_eco_repaired.odb
close $summary
