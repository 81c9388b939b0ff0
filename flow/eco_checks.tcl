# The ECO's checks of a layout and its extraction, for the ECO stage's sessions (flow/eco.tcl, which reads the
# routed layout before its repair, and flow/eco_report.tcl, which reads the ECO's finished layout): the deck's
# corner rules on M2 and M3 (M2.S.6 and M3.S.6, flow/eco_corner.drc, KLayout on a DEF of the layout) and the
# detailed router's own rule check (drt::check_drc, every rule of the technology LEF) in tiles, in a session
# of its own (flow/eco_check.tcl): in a session that has run the check once, later checks kept reading the
# wires of the first (eco_07). Both run in the background, beside the extraction.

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

# a net named by the router's report, whose escapes the database may not hold
proc find_marker_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# every tile of the layout, for the router's check of the whole layout
proc layout_tiles {} {
  global check_tile
  set bin [dbu $check_tile]
  set die [[ord::get_db_block] getDieArea]
  set tiles {}
  for {set i [expr {[$die xMin] / $bin}]} {$i * $bin < [$die xMax]} {incr i} {
    for {set j [expr {[$die yMin] / $bin}]} {$j * $bin < [$die yMax]} {incr j} {
      lappend tiles $i,$j
    }
  }
  return $tiles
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
