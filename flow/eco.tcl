# the thread count given on the command line, which setup.tcl would raise
set threads [thread_count]
source flow/setup.tcl
set_thread_count $threads
source flow/corners.tcl
# the typical corner as well, for the clock transitions, whose limit is given at TT (below)
set flow_corners {slow SS fast FF typical TT}

set ::clock_tree_built 1
file delete -force $pnr_dir/5_3_eco.odb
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
  foreach corner [dict keys $::flow_corners] {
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

# Corner spacing after the ECO's routing. Its routing sessions hold every other wire as special wiring, and
# the detailed router keeps neither the technology LEF's corner rule (LEF58_CORNERSPACING) nor the deck's
# M2.S.6 and M3.S.6 against such wiring: eco_05 left 12 LEF corner-spacing violations on M2 to M4 that
# sign-off's routing check found (signoff_03). Two checks read the layout after each routing session: the
# deck's corner rules on M2 and M3 over the whole layout (flow/eco_corner.drc), and the detailed router's own
# rule check (drt::check_drc, every rule of the technology LEF) in tiles around each net that the session
# routed. At each marker between two nets, the net that this stage routed (else the smaller one) is routed
# again with an obstruction over the marker on its layer, so that it does not come back to the same corner.
# The obstruction reaches past the marker by its layer's corner spacing or more (20 nm on M2 and M3, 40 nm
# above): with 1 nm (eco_07) the router put the same via enclosure back at the same corner, round after round.
set corner_reach {M2 0.03 M4 0.04}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set stream_lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend stream_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  lappend stream_lefs $platform_dir/lef/$master.lef
}
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $pnr_dir/eco.lyt --lef-files {*}$stream_lefs --reference-dir $pnr_dir >@ stdout 2>@ stderr

# A marker is {rule layer x1 y1 x2 y2 nets}, in um. A marker with fewer than two nets is counted and left:
# the deck's lie between a wire and a cell's own shape as the DEF draws it (91 on M2 on the routed layout of
# route_04, none of them seen by sign-off's deck), the router's are a net's own end-of-line and notch shapes,
# which its routing pass left as they are.
set ::markers_single 0
# The deck's check runs in the background (start_deck), beside the router's check, and finish_deck waits for
# it and reads its markers; each takes half of the stage's threads or more.
proc start_deck {tag} {
  global pnr_dir report_dir
  write_def $pnr_dir/eco_check_$tag.def
  file delete -force $report_dir/eco_corner_$tag.txt
  set threads [expr {max(1, [thread_count] / 2)}]
  return [open |[list klayout -b -r flow/eco_corner.drc -rd tech_file=$pnr_dir/eco.lyt -rd def=$pnr_dir/eco_check_$tag.def \
    -rd markers=$report_dir/eco_corner_$tag.txt -rd threads=$threads >& $report_dir/eco_corner_$tag.log] w]
}
proc finish_deck {tag channel} {
  global pnr_dir report_dir
  if {[catch {close $channel} message]} {
    error "eco: the deck's corner check failed ($message), see $report_dir/eco_corner_$tag.log"
  }
  file delete $pnr_dir/eco_check_$tag.def
  set file [open $report_dir/eco_corner_$tag.txt]
  set markers {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(M[23])\.S\.6 (\S+) (\S+) (\S+) (\S+)((?: \S+)*)$} $line -> layer x1 y1 x2 y2 nets]} {
      error "eco: unparsed line in $report_dir/eco_corner_$tag.txt: $line"
    }
    set nets [string trim $nets]
    if {[llength $nets] < 2} {
      incr ::markers_single
      continue
    }
    lappend markers [list $layer.S.6 $layer $x1 $y1 $x2 $y2 $nets]
  }
  close $file
  return $markers
}
proc deck_markers {tag} {
  return [finish_deck $tag [start_deck $tag]]
}

source flow/eco_markers.tcl

# The router's check runs in a session of its own on the database as it stands: in a session that has run the
# check once, later checks kept reading the wires of the first (eco_07 and its experiment on the layout of
# eco_05 found the same markers, to the nanometre, after the nets had been routed again). It reads the tiles
# around the shapes that the last routing added: a new corner has a new shape at one of its sides, and the
# nets routed again mostly take their old paths (eco_08 read every guide of those nets, 22 tiles for 21 nets,
# most of them long scan-enable and clock nets, 7.5 minutes a round).
proc box_tiles {boxes} {
  global check_tile check_reach
  set bin [dbu $check_tile]
  set reach [dbu $check_reach]
  set tiles {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {($x1 - $reach) / $bin}]} {$i <= ($x2 + $reach) / $bin} {incr i} {
      for {set j [expr {($y1 - $reach) / $bin}]} {$j <= ($y2 + $reach) / $bin} {incr j} {
        lappend tiles $i,$j
      }
    }
  }
  return [lsort -unique $tiles]
}

# the check session on a database, in the background; its output goes to a log of its own, which
# finish_router_check copies to the stage's log
proc start_router_check {tag tiles database threads} {
  global pnr_dir report_dir
  set file [open $pnr_dir/eco_check_tiles_$tag.txt w]
  puts $file $tag
  puts $file $database
  puts $file $tiles
  close $file
  file delete -force $report_dir/eco_router_$tag.txt
  set ::env(ECO_CHECK_TILES) $pnr_dir/eco_check_tiles_$tag.txt
  return [open |[list openroad -no_init -exit -threads $threads flow/eco_check.tcl >& $report_dir/eco_router_$tag.log] w]
}
proc finish_router_check {tag channel tiles} {
  global pnr_dir report_dir
  set failed [catch {close $channel} message]
  set file [open $report_dir/eco_router_$tag.log]
  foreach line [split [read $file] "\n"] {
    if {[string match "eco check:*" $line] || [string match {*\[ERROR*} $line]} {
      puts $line
    }
  }
  close $file
  if {$failed} {
    error "eco: the router's check $tag failed ($message), see $report_dir/eco_router_$tag.log"
  }
  file delete $pnr_dir/eco_check_tiles_$tag.txt
  set file [open $report_dir/eco_router_$tag.txt]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[lindex $lines 0] ne "tiles [llength $tiles]"} {
    error "eco: $report_dir/eco_router_$tag.txt does not begin with the count of [llength $tiles] tiles"
  }
  set markers {}
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 7 || [llength [lindex $line 6]] < 2} {
      error "eco: unparsed line in $report_dir/eco_router_$tag.txt: $line"
    }
    lappend markers $line
  }
  return $markers
}

proc router_markers {tag boxes} {
  global pnr_dir
  set tiles [box_tiles $boxes]
  if {![llength $tiles]} {
    note "eco: router check, no new shape"
    return {}
  }
  set start [clock seconds]
  write_db $pnr_dir/eco_check_$tag.odb
  set markers [finish_router_check $tag [start_router_check $tag $tiles $pnr_dir/eco_check_$tag.odb [thread_count]] $tiles]
  file delete $pnr_dir/eco_check_$tag.odb
  note [format "eco: router check of %d tiles around %d new shapes in %d s, %d markers between two nets" \
    [llength $tiles] [llength $boxes] [expr {[clock seconds] - $start}] [llength $markers]]
  return $markers
}

# a net named by the router's report, whose escapes the database may not hold
proc find_marker_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# The shapes of a net's wire, each as {layer-or-via x1 y1 x2 y2} in dbu. save_wire keeps a net's shapes
# before its wire is taken off (the first time since the last check), and new_shapes gives the boxes of the
# shapes that the routing added since then.
proc wire_shapes {net} {
  set wire [$net getWire]
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
array set ::saved_shapes {}
proc save_wire {net} {
  if {![info exists ::saved_shapes([$net getName])]} {
    set ::saved_shapes([$net getName]) [wire_shapes $net]
  }
}
proc new_shapes {nets} {
  set boxes {}
  foreach net $nets {
    array unset old
    if {[info exists ::saved_shapes([$net getName])]} {
      foreach shape $::saved_shapes([$net getName]) {
        set old($shape) 1
      }
    }
    foreach shape [wire_shapes $net] {
      if {![info exists old($shape)]} {
        lappend boxes [lrange $shape 1 4]
      }
    }
  }
  array unset ::saved_shapes
  array set ::saved_shapes {}
  return $boxes
}

# Each corner marker that a round mends is kept with the net routed again at it. When a later check finds a
# marker at the same place (within 50 nm, same layer), the other net is routed: in eco_08, net7889 and
# _021826_ were routed again in three rounds in a row and came back each time to the same corner next to
# their own pins, where the obstruction had to go.
set ::marker_history {}
proc tried_nets {layer x y} {
  set names {}
  foreach entry $::marker_history {
    lassign $entry entry_layer entry_x entry_y name
    if {$entry_layer eq $layer && abs($entry_x - $x) <= 0.05 && abs($entry_y - $y) <= 0.05} {
      lappend names $name
    }
  }
  return $names
}

# A marker that comes back near earlier ones is mended by its neighbourhood: every signal net with metal on
# the marker's layer or the ones beside it, or a via, within a reach of the marker is routed again in one
# session, with no obstruction. In the routing session those nets are ordinary nets to one another, and the
# router keeps the corner rules between them; against held wiring it does not. In release_06 the rounds of one
# net a marker (with an obstruction) routed three write-data nets of the register file again next to one
# another, round after round, and went 23, 1, 8, 19 and 16 markers; routing both nets of a marker together
# (eco_11) went no better, since each was still routed against the other's neighbours as held wiring. The
# reach grows with the count of earlier markers within neighbourhood_near um: 0.5 um a marker, up to 3 um.
# Beside the marker's own nets, only signal nets whose guides span at most neighbourhood_span um (half-perimeter)
# join, and no clock net, whose delay the tree's balance set: in a trial with every net within 2 um (145 nets)
# a long net's repair pass left the session's routing area.
set neighbourhood_span 30.0
set neighbourhood_near 3.0
set neighbourhood_step 0.5
set neighbourhood_reach_max 3.0
set neighbourhood_bin 2.0
proc earlier_markers {x y} {
  global neighbourhood_near
  set count 0
  foreach entry $::marker_history {
    lassign $entry - entry_x entry_y
    if {abs($entry_x - $x) <= $neighbourhood_near && abs($entry_y - $y) <= $neighbourhood_near} {
      incr count
    }
  }
  return $count
}
# signal nets by the bins (neighbourhood_bin um) that their route guides cover, built on first use: the guides
# of the incremental global route, which the ECO's nets follow
proc guide_index {} {
  global neighbourhood_bin
  if {[array exists ::guide_bins]} {
    return
  }
  set start [clock seconds]
  set bin [dbu $neighbourhood_bin]
  array set ::guide_bins {}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
          lappend ::guide_bins($i,$j) $net
        }
      }
      incr count
    }
  }
  note [format "eco: index of %d route guides in %d s" $count [expr {[clock seconds] - $start}]]
}
# the signal nets with a wire on layers next to layer (or a via) in the box {x1 y1 x2 y2} (um)
proc guide_span {net} {
  set x1 {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {$x1 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  return [expr {$x1 eq {} ? 0.0 : [um [expr {$x2 - $x1 + $y2 - $y1}]]}]
}
proc neighbourhood_nets {layer box own} {
  global neighbourhood_bin neighbourhood_span
  guide_index
  lassign $box x1 y1 x2 y2
  set bin $neighbourhood_bin
  set candidates {}
  for {set i [expr {int(floor($x1 / $bin))}]} {$i <= int(floor($x2 / $bin))} {incr i} {
    for {set j [expr {int(floor($y1 / $bin))}]} {$j <= int(floor($y2 / $bin))} {incr j} {
      if {[info exists ::guide_bins($i,$j)]} {
        foreach net $::guide_bins($i,$j) {
          dict set candidates [$net getName] $net
        }
      }
    }
  }
  set level [string range $layer 1 end]
  set layers [list M[expr {$level - 1}] $layer M[expr {$level + 1}]]
  lassign [lmap value $box {dbu $value}] bx1 by1 bx2 by2
  set nets {}
  foreach net [dict values $candidates] {
    if {[$net getName] ni $own && ([$net getSigType] eq "CLOCK" || [guide_span $net] > $neighbourhood_span)} {
      continue
    }
    set shapes [wire_shapes $net]
    if {[info exists ::saved_shapes([$net getName])]} {
      set shapes $::saved_shapes([$net getName])
    }
    foreach shape $shapes {
      lassign $shape name sx1 sy1 sx2 sy2
      if {($name in $layers || ![regexp {^M[0-9]+$} $name]) && $sx1 <= $bx2 && $bx1 <= $sx2 && $sy1 <= $by2 &&
          $by1 <= $sy2} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# nets at the markers, with their wires taken off, and the obstructions for their routing session
set ::stage_routed {}
set ::markers_unmended 0
proc corner_nets {markers} {
  global pnr_dir corner_reach neighbourhood_step neighbourhood_reach_max
  set nets {}
  set history {}
  set file [open $pnr_dir/eco_blockages.txt a]
  foreach marker $markers {
    lassign $marker rule layer x1 y1 x2 y2 names
    set earlier [earlier_markers [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    if {$earlier} {
      set reach [expr {min($neighbourhood_reach_max, $neighbourhood_step * $earlier)}]
      set own {}
      foreach name $names {
        set net [find_marker_net $name]
        if {$net ne "NULL"} {
          lappend own [$net getName]
        }
      }
      set around [neighbourhood_nets $layer [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] \
        [expr {$y2 + $reach}]] $own]
      set added 0
      foreach net $around {
        if {![llength [$net getGuides]]} {
          continue
        }
        save_wire $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        if {![dict exists $nets [$net getName]]} {
          incr added
        }
        dict set nets [$net getName] $net
      }
      lappend history [list $layer [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] {}]
      note [format "eco: %s on %s at (%.3f, %.3f) um with %d earlier markers within 3 um: %d nets within %.1f um routed again together (%d new)" \
        $rule $layer $x1 $y1 $earlier [llength $around] $reach $added]
      continue
    }
    # the net that this stage routed is the one routed again, since the held wiring was what its session
    # could not see; of two such nets, or of two others, the smaller, because a long net routed again brings
    # new corners of its own (in eco_04 the second round routed a scan-enable net again, and five of the seven
    # markers left were on it)
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set tried [tried_nets $layer $x $y]
    set candidates {}
    foreach name $names {
      set net [find_marker_net $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {![llength [$net getGuides]]} {
        error "eco: net $name at a marker has no route guides"
      }
      lappend candidates $net
    }
    set untried {}
    foreach net $candidates {
      if {[$net getName] ni $tried} {
        lappend untried $net
      }
    }
    if {[llength $untried]} {
      set candidates $untried
    }
    set chosen NULL
    set chosen_ours 0
    foreach net $candidates {
      set ours [dict exists $::stage_routed [$net getName]]
      if {$chosen eq "NULL" || $ours > $chosen_ours ||
          ($ours == $chosen_ours && [llength [$net getGuides]] < [llength [$chosen getGuides]])} {
        set chosen $net
        set chosen_ours $ours
      }
    }
    if {$chosen eq "NULL"} {
      note "eco: no signal net to route again at $rule on $layer at ($x1, $y1) um: $names"
      incr ::markers_unmended
      continue
    }
    lappend history [list $layer $x $y [$chosen getName]]
    set reach [dict get $corner_reach [expr {$layer in {M2 M3} ? "M2" : "M4"}]]
    puts $file [list $layer [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    save_wire $chosen
    if {[$chosen getWire] ne "NULL"} {
      odb::dbWire_destroy [$chosen getWire]
    }
    dict set nets [$chosen getName] $chosen
  }
  close $file
  set ::marker_history [concat $::marker_history $history]
  return $nets
}

# The router's check also reads the whole routed layout, tile by tile, in the background beside the deck, the
# extraction and the repair: the full detailed route leaves corner-spacing violations of its own (one on M3,
# between _047588_ and net11270, was left after eco_09 away from every shape that the ECO added, and sign-off's
# routing check failed on it in run signoff_corner_09). Its markers join the deck's, and their nets are routed
# again in the repair's session. Only its corner-spacing markers count: the full route's other markers in
# these tiles (15 end-of-line keep-outs in the first release run) were not in sign-off's routing check of the
# same route with eco_09, and routing their nets again under obstructions left a short that three sessions
# could not mend.
set routed_bin [dbu $check_tile]
set routed_die [$block getDieArea]
set routed_tiles {}
for {set i [expr {[$routed_die xMin] / $routed_bin}]} {$i * $routed_bin < [$routed_die xMax]} {incr i} {
  for {set j [expr {[$routed_die yMin] / $routed_bin}]} {$j * $routed_bin < [$routed_die yMax]} {incr j} {
    lappend routed_tiles $i,$j
  }
}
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

file delete -force $pnr_dir/eco_blockages.txt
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
# sinks of its net buffered the same way, one buffer a group and no repeater, so that the sinks gain one
# buffer's delay and the hold repair has little to add (a repeater as well left a cfg_clk input path at
# -0.7 ps of hold at FF in eco_04): the cfg_clk leaf behind max_length11441 ran 95 um to 14 sinks at 108 ps against 60 ps at TT in signoff_02. Slews on
# those wires are set by the wire, within 3 ps at SS, TT and FF, so the slow corner's figure stands for TT.
set split_loads 12
set split_span 30.0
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
  foreach group $groups {
    split_insert $split_buffer $group [centre $group]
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
  foreach group [group_loads $iterms $split_loads $split_span] {
    lassign [centre $group] cx cy
    split_insert $split_clock_buffer $group [list $cx $cy]
    foreach iterm $group {
      lappend buffered_clock_pins [sta::find_pin [$iterm getName]]
    }
    lassign [iterm_xy $driver] dx dy
    note [format "eco: clock net %s, %d sinks up to %.1f ps, buffered at (%.1f, %.1f) %.1f um from its driver" \
      $net_name [llength $group] $worst $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}]]
  }
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
note "eco: $split_count buffers placed by location"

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
  save_wire $net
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

# Only the changed nets are routed, in a session of their own from the DEF. The detailed router on the
# whole block reruns its first pass over every net, so that session holds every other wire as special
# wiring and the new wires are copied back into this database.
# new wires in, copied op by op so that vias, patches and pin connections stay exactly as routed
proc read_net_wires {file_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $file_name]
  set wires {}
  while {[gets $file line] >= 0} {
    set fields [lassign $line op]
    if {$op eq "net"} {
      set net [$block findNet [lindex $fields 0]]
      dict set wires $net {}
    } else {
      dict lappend wires $net [list $op {*}$fields]
    }
  }
  close $file

  set encoder [odb::dbWireEncoder]
  dict for {net ops} $wires {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength $ops]} {
      continue
    }
    array unset junction
    $encoder begin [odb::dbWire_create $net]
    for {set index 0} {$index < [llength $ops]} {incr index} {
      set fields [lassign [lindex $ops $index] op]
      set rule {}
      if {[lindex $ops $index+1 0] eq "rule"} {
        lassign [lindex $ops $index+1] - rule_name layer_name
        set rule [[$block findNonDefaultRule $rule_name] getLayerRule [$tech findLayer $layer_name]]
        incr index
      }
      switch $op {
        path {
          lassign $fields layer type
          $encoder newPath [$tech findLayer $layer] $type {*}$rule
        }
        junction {
          lassign $fields id type
          $encoder newPath $junction($id) $type {*}$rule
        }
        short {
          lassign $fields id layer type
          $encoder newPathShort $junction($id) [$tech findLayer $layer] $type {*}$rule
        }
        vwire {
          lassign $fields id layer type
          $encoder newPathVirtualWire $junction($id) [$tech findLayer $layer] $type {*}$rule
        }
        point {
          lassign $fields x y id
          set junction($id) [$encoder addPoint $x $y]
        }
        point_ext {
          lassign $fields x y ext id
          set junction($id) [$encoder addPoint $x $y $ext]
        }
        tech_via {
          lassign $fields name id
          set junction($id) [$encoder addTechVia [$tech findVia $name]]
        }
        via {
          lassign $fields name id boxes
          set via [$block findVia $name]
          if {$via eq "NULL"} {
            set via [odb::dbVia_create $block $name]
            foreach box $boxes {
              lassign $box layer x1 y1 x2 y2
              odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
            }
          }
          set junction($id) [$encoder addVia $via]
        }
        rect {
          $encoder addRect {*}$fields
        }
        iterm {
          lassign $fields inst_name pin_name
          $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $fields 0]]
        }
        default {
          error "eco: unknown wire op $op"
        }
      }
    }
    $encoder end
  }
  return [dict size $wires]
}

# A session's wires are copied back even when the router leaves violations; then every signal net named in
# them (a held wire that shorts a pin of a new or moved cell, or a routed net) loses its wires and is routed
# again in a session of its own, and an obstruction that a routed net shorts (one laid over a marker next to
# that net's pin) is taken out. Each later session routes the nets of every violation of the earlier ones
# together: in the second release run three nets at one pin cluster took turns shorting, two at a time, while
# the third was held. Four sessions at most; what they leave is counted and left to the checks.
proc route_nets {routed_nets tag} {
  global pnr_dir report_dir
  set block [ord::get_db_block]
  set pending $routed_nets
  set violated {}
  for {set round 1} {1} {incr round} {
    set guide_file [open $pnr_dir/eco_guides.txt w]
    set net_file [open $pnr_dir/eco_nets.txt w]
    foreach net [dict values $pending] {
      puts $guide_file "[$net getName]\n("
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $guide_file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
      }
      puts $guide_file ")"
      puts $net_file [$net getName]
    }
    close $guide_file
    close $net_file
    write_def $pnr_dir/eco_patched.def

    file delete -force $report_dir/eco_drc.rpt $pnr_dir/eco_wires.txt
    set start [clock seconds]
    exec openroad -no_init -exit -threads [thread_count] flow/eco_route.tcl >@ stdout 2>@ stderr

    set markers {}
    if {[file exists $report_dir/eco_drc.rpt]} {
      set markers [read_router_report $report_dir/eco_drc.rpt]
      file copy -force $report_dir/eco_drc.rpt $report_dir/eco_drc_${tag}_$round.rpt
    }
    note [format "eco: %s routing session %d, %d nets in %d s, %d violations left by the detailed router" $tag $round \
      [dict size $pending] [expr {[clock seconds] - $start}] [llength $markers]]
    if {[read_net_wires $pnr_dir/eco_wires.txt] != [dict size $pending]} {
      error "eco: the routing session returned wires for other nets than the [dict size $pending] routed"
    }
    if {![llength $markers]} {
      break
    }

    set again {}
    set shorted {}
    foreach marker $markers {
      lassign $marker rule layer x1 y1 x2 y2 sources
      if {[string match *obstruction:* $sources]} {
        lappend shorted [list $layer $x1 $y1 $x2 $y2]
      }
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [find_marker_net $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set again [$net getName] $net
        }
      }
    }
    set violated [dict merge $violated $again]
    set dropped [drop_obstructions $shorted]
    # from the second session on, every obstruction within 1 um of a violation that came back is taken out:
    # in the first release run an M3 obstruction 0.07 um from two M2 pins left the router a short there in
    # each session, with the nets taking turns
    if {$round >= 2} {
      set boxes {}
      foreach marker $markers {
        lappend boxes [lrange $marker 1 5]
      }
      incr dropped [drop_obstructions $boxes 1.0 1]
    }
    # what four sessions leave stays as routed and is counted here; the checks after the session read it
    # again as markers, and sign-off judges it (a stop here would leave no finished layout to judge)
    if {$round > 3 || ![dict size $again]} {
      note "eco: $tag routing left [llength $markers] violations after $round sessions, see $report_dir/eco_drc_${tag}_$round.rpt"
      break
    }
    foreach net [dict values $violated] {
      save_wire $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    note "eco: [dict size $violated] nets in this and earlier sessions' violations routed again: [dict keys $violated]; $dropped obstructions shorted by a routed net taken out"
    set pending $violated
    set routed_nets [dict merge $routed_nets $again]
  }

  foreach net [dict values $routed_nets] {
    if {[$net getWire] eq "NULL"} {
      error "eco: net [$net getName] came back unrouted"
    }
  }
  set ::stage_routed [dict merge $::stage_routed $routed_nets]
  return $routed_nets
}

# obstructions within 50 nm of a short that the router reported against one are taken out of the list
proc drop_obstructions {shorts {reach 0.05} {any_layer 0}} {
  global pnr_dir
  if {![llength $shorts] || ![file exists $pnr_dir/eco_blockages.txt]} {
    return 0
  }
  set file [open $pnr_dir/eco_blockages.txt]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set kept {}
  set dropped 0
  foreach line $lines {
    lassign $line layer x1 y1 x2 y2
    set hit 0
    foreach short $shorts {
      lassign $short short_layer sx1 sy1 sx2 sy2
      if {($any_layer || $short_layer eq $layer) && $x1 <= $sx2 + $reach && $sx1 - $reach <= $x2 &&
          $y1 <= $sy2 + $reach && $sy1 - $reach <= $y2} {
        set hit 1
      }
    }
    if {$hit} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  set file [open $pnr_dir/eco_blockages.txt w]
  foreach line $kept {
    puts $file $line
  }
  close $file
  return $dropped
}

set routed_nets {}
foreach net [dict values $changed_nets] {
  if {[llength [$net getGuides]]} {
    dict set routed_nets [$net getName] $net
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: net [$net getName] has no route guides"
  }
}
set corner_routed [corner_nets [concat $routed_corners [routed_router_markers]]]
note "eco: [dict size $corner_routed] nets at the corner markers of the routed layout routed again"
set routed_nets [dict merge $routed_nets $corner_routed]
set last_routed [route_nets $routed_nets repair]

# the layout checked again after each session (the router's check around the nets that it routed), and the
# nets at any marker routed once more, six times at most; what is left is counted here and judged by sign-off
set corner_rounds 6
for {set round 1} {1} {incr round} {
  set deck_check [start_deck eco_$round]
  set router [router_markers eco_$round [new_shapes [dict values $last_routed]]]
  set deck [finish_deck eco_$round $deck_check]
  note "eco: $round. check after routing, [llength $deck] M2.S.6 and M3.S.6 markers and [llength $router] router markers between two nets ($::markers_single with one net left over all checks)"
  if {(![llength $deck] && ![llength $router]) || $round > $corner_rounds} {
    break
  }
  set last_routed [route_nets [corner_nets [concat $deck $router]] corners_$round]
}
note "eco: $::markers_unmended markers with no signal net to route again"
file delete -force $pnr_dir/eco_blockages.txt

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
