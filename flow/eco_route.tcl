# the calling session's thread count, which setup.tcl would raise
set threads [thread_count]
source flow/setup.tcl
set_thread_count $threads
set start [clock seconds]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $pnr_dir/eco_patched.def
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# nets to route, with the guides of the incremental global route
set routed {}
set list [open $pnr_dir/eco_nets.txt]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name is not in the patched layout"
  }
  dict set routed $name $net
}
close $list
read_guides $pnr_dir/eco_guides.txt

# obstructions over the corner markers (deck or router) that the ECO session found, so that the nets routed again
# there do not come back to the same corner
set obstructions 0
if {[file exists $pnr_dir/eco_blockages.txt]} {
  set file [open $pnr_dir/eco_blockages.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    incr obstructions
  }
  close $file
}
puts "eco route: $obstructions obstructions over corner-spacing markers"

# The routing area is every guide of those nets, widened by 1.5 um, well past the reach of any spacing
# rule. The router's time follows the cells and wires in it, so everything outside is dropped. The ECO
# session checks the rules again with the whole layout present.
set bin [dbu 1.0]
set margin [dbu 1.5]
array set area {}
proc mark_area {box} {
  global bin margin area
  for {set i [expr {([$box xMin] - $margin) / $bin}]} {$i <= ([$box xMax] + $margin) / $bin} {incr i} {
    for {set j [expr {([$box yMin] - $margin) / $bin}]} {$j <= ([$box yMax] + $margin) / $bin} {incr j} {
      set area($i,$j) 1
    }
  }
}

proc in_area {x1 y1 x2 y2} {
  global bin area
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {[info exists area($i,$j)]} {
        return 1
      }
    }
  }
  return 0
}

set guides 0
foreach net [dict values $routed] {
  foreach guide [$net getGuides] {
    mark_area [$guide getBox]
    incr guides
  }
  foreach iterm [$net getITerms] {
    mark_area [[$iterm getInst] getBBox]
  }
}
puts [format "eco route: %d nets, %d guides, routing area %.0f um2" [dict size $routed] $guides \
  [expr {[array size area] * [um $bin] * [um $bin]}]]

# cells outside the area are dropped, so that pin access runs on the area alone
set kept_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr kept_cells
  } else {
    odb::dbInst_destroy $inst
  }
}

# every other net is held: its wiring inside the area becomes special wiring, which the router keeps
# as it is and routes around
set held_nets 0
set held_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special NULL
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![in_area [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          continue
        }
        if {$special eq "NULL"} {
          set special [odb::dbSWire_create $net ROUTED]
        }
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts "eco route: $kept_cells cells kept, $held_nets nets held with $held_shapes shapes"
puts "eco route: area set up in [expr {[clock seconds] - $start}] s"

# One full pass routes the nets, and passes on the marked tiles alone mend what it leaves. The stock
# schedule runs three full passes, each as slow as the first here.
file delete -force $report_dir/eco_drc.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 -single_step_dr
set pass_start [clock seconds]
drt::step_dr 7 0 3 8 0 8 0.8 1 1
puts "eco route: full pass, [drt::detailed_route_num_drvs] violations in [expr {[clock seconds] - $pass_start}] s"
# The repair passes stop once two in a row have left as many violations as before them: in eco_08 the passes
# after that mended nothing (one of them took 113 s), and the ECO session hands the nets named in what is
# left to a second session of their own.
set best [drt::detailed_route_num_drvs]
set stalled 0
foreach offset {0 -2 -4 -1 -3 -5 0 -2 -4 -1 -3 -5 0 -2 -4 -1 -3 -5} {
  if {[drt::detailed_route_num_drvs] == 0 || $stalled >= 2} {
    break
  }
  set pass_start [clock seconds]
  drt::step_dr 7 $offset 8 8 32 8 0.8 0 0
  set count [drt::detailed_route_num_drvs]
  puts "eco route: repair pass, $count violations in [expr {[clock seconds] - $pass_start}] s"
  if {$count < $best} {
    set best $count
    set stalled 0
  } else {
    incr stalled
  }
}
drt::step_end

# every new shape, with half a micron around it, should lie in the area, where the router saw all the
# neighbouring cells and wires; a shape outside is counted and kept, since the ECO session's checks after the
# session read every new shape's tiles with the whole layout present (a repair pass that does not follow the
# guides may leave the area: net9384 did so in a trial of 145 nets routed together, and the stop that this
# check then made left no layout)
set reach [dbu 0.5]
proc inside_area {x1 y1 x2 y2} {
  global bin area
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![info exists area($i,$j)]} {
        return 0
      }
    }
  }
  return 1
}
set outside 0
foreach net [dict values $routed] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![inside_area [expr {[$shape xMin] - $reach}] [expr {[$shape yMin] - $reach}] [expr {[$shape xMax] + $reach}] \
        [expr {[$shape yMax] + $reach}]]} {
        puts "eco route: net [$net getName] leaves the routing area near [um [$shape xMin]] [um [$shape yMin]] um"
        incr outside
      }
    }
  }
}

puts "eco route: $outside shapes outside the routing area"

# wires out, op by op, for the ECO session to copy
set decoder [odb::dbWireDecoder]
set out [open $pnr_dir/eco_wires.txt w]
foreach net [dict values $routed] {
  puts $out [list net [$net getName]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }

  # the decoder returns no patch offsets to Tcl, so they are read from the wire's own ops, where a patch
  # is op 14 followed by its four offsets
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set patch 0
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    switch $op [list \
      $odb::dbWireDecoder_PATH {
        puts $out [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        puts $out [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        puts $out [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        puts $out [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        puts $out [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_POINT_EXT {
        puts $out [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_TECH_VIA {
        puts $out [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        set boxes [lmap box [$via getBoxes] {
          list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        puts $out [list via [$via getName] [$decoder getJunctionId] $boxes]
      } $odb::dbWireDecoder_RECT {
        puts $out [list rect {*}[lindex $patches $patch]]
        incr patch
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        puts $out [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        puts $out [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        puts $out [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      } default {
        error "eco route: unknown wire op $op"
      }]
  }
}
close $out
puts "eco route: [dict size $routed] nets routed in [expr {[clock seconds] - $start}] s"
