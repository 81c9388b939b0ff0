set views_dir build/pnr/views
if {[info exists ::env(CHECK_VIEWS_DIR)] && $::env(CHECK_VIEWS_DIR) ne ""} {
  set views_dir $::env(CHECK_VIEWS_DIR)
}
set lef_path $views_dir/snowfinch_mce.lef
if {[info exists ::env(CHECK_LEF)] && $::env(CHECK_LEF) ne ""} {
  set lef_path $::env(CHECK_LEF)
}
set out_dir $::env(COLUMN_ROUTE_DIR)
set pitch_um $::env(COLUMN_PITCH)
set slices 64
set first_channel $::env(COLUMN_FIRST_CHANNEL)
set last_channel $::env(COLUMN_LAST_CHANNEL)
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef_path
read_liberty $views_dir/snowfinch_mce_typical.lib
set master [[ord::get_db] findMaster snowfinch_mce]
set height [$master getHeight]
set width [$master getWidth]
set pitch [ord::microns_to_dbu $pitch_um]
set channel [expr {$pitch - $height}]

# pins on the north and south edges, in the abstract's order
set edge_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMin] == 0} {
    lappend edge_pins [list [$mterm getName] south [string tolower [$mterm getIoType]]]
  } elseif {[$box yMax] == $height} {
    lappend edge_pins [list [$mterm getName] north [string tolower [$mterm getIoType]]]
  }
}
puts $summary "edge_pins [llength $edge_pins]"

# Netlist of the chip's wiring in the window's channels. Channel k lies below slice k, and channel
# 64 above the last slice. Every north and south pin gets a net and a top port of its own, clocks
# too, since the chip drives each slice's clock pins from its own buffer in the channel. The west
# pins abut the FFT and IFFT column and are left out.
proc port_net {index name} {
  return "slice_${index}_[string map {[ _ ] {}} $name]"
}
set lowest [expr {max($first_channel - 1, 0)}]
set highest [expr {min($last_channel, $slices - 1)}]
set ports {}
set declarations {}
set instances {}
set window_pins {}
for {set index $lowest} {$index <= $highest} {incr index} {
  set buses {}
  set connections {}
  foreach pin $edge_pins {
    lassign $pin name edge direction
    set channel_index [expr {$edge eq "south" ? $index : $index + 1}]
    if {$channel_index < $first_channel || $channel_index > $last_channel} {
      continue
    }
    set net [port_net $index $name]
    lappend window_pins [list $index $name $edge]
    lappend ports $net
    lappend declarations "  $direction $net;"
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base [list $bit $net]
    } else {
      lappend connections ".$name\($net\)"
    }
  }
  dict for {base bits} $buses {
    set nets [lmap entry [lsort -integer -decreasing -index 0 $bits] {lindex $entry 1}]
    lappend connections ".$base\(\{[join $nets {, }]\}\)"
  }
  lappend instances "  snowfinch_mce slice_$index ([join $connections {, }]);"
}
set netlist [open $out_dir/column_route.v w]
puts $netlist "module snowfinch_mce_column_route ([join $ports {, }]);"
puts $netlist [join $declarations \n]
puts $netlist [join $instances \n]
puts $netlist endmodule
close $netlist
read_verilog $out_dir/column_route.v
link_design snowfinch_mce_column_route
set block [ord::get_db_block]

# The window of the column holds its channels and the slices on both sides of them, at their place
# in the column. The die ends east_margin beyond the slices, where the chip's wires come in.
set east_margin [ord::microns_to_dbu 2.16]
set die_width [expr {$width + $east_margin}]
set die_bottom [expr {$lowest * $pitch}]
set die_top [expr {$last_channel == $slices ? $slices * $pitch + $channel : ($highest + 1) * $pitch}]
$block setDieArea [odb::Rect die 0 $die_bottom $die_width $die_top]
for {set index $lowest} {$index <= $highest} {incr index} {
  set inst [$block findInst slice_$index]
  $inst setOrient R0
  $inst setOrigin 0 [expr {$channel + $index * $pitch}]
  $inst setPlacementStatus FIRM
}
source $platform_dir/openRoad/make_tracks.tcl

puts $summary [format "window channels %d to %d, slices %d to %d, die %.3f x %.3f um at y %.3f, pitch %.3f um, channel %.3f um" \
  $first_channel $last_channel $lowest $highest [ord::dbu_to_microns $die_width] \
  [ord::dbu_to_microns [expr {$die_top - $die_bottom}]] [ord::dbu_to_microns $die_bottom] $pitch_um \
  [ord::dbu_to_microns $channel]]

# Chip ports on the east edge, on every other M4 track: the north pins of the slice below fill the
# channel upward from its floor, the south pins of the slice above downward from its ceiling. In a
# column without channels both sets sit beside the seam, one on each side.
set m4 [[ord::get_db_tech] findLayer M4]
set track [ord::microns_to_dbu 0.048]
set track_offset [ord::microns_to_dbu 0.012]
set half_width [ord::microns_to_dbu 0.012]
set port_length [ord::microns_to_dbu 0.24]
foreach entry $window_pins {
  lassign $entry index name edge
  if {$edge eq "south"} {
    set floor [expr {$index * $pitch}]
    set step [expr {2 * [incr south_count($index)] * $track}]
    set y [expr {$floor + $channel + $track_offset - $step}]
    if {$channel == 0} {
      set y [expr {$floor + $track_offset + $step}]
    }
  } else {
    set ceiling [expr {($index + 1) * $pitch}]
    set step [expr {2 * [incr north_count($index)] * $track}]
    set y [expr {$ceiling + $track_offset + $step}]
    if {$channel == 0} {
      set y [expr {$ceiling + $track_offset - $step}]
    }
  }
  set bpin [odb::dbBPin_create [$block findBTerm [port_net $index $name]]]
  odb::dbBox_create $bpin $m4 [expr {$die_width - $port_length}] [expr {$y - $half_width}] $die_width \
    [expr {$y + $half_width}]
  $bpin setPlacementStatus FIRM
}
puts $summary "nets [llength [$block getNets]]"

# Global route on the chip's signal layers. Overflow is counted from the congestion report, and a
# column that overflows is not detail routed.
set_routing_layers -signal M2-M7
set congestion $out_dir/congestion.rpt
file delete -force $congestion
set routed [expr {![catch {global_route -congestion_report_file $congestion -verbose} message]}]
set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr overflow
    }
  }
  close $handle
}
if {!$routed && $overflow == 0} {
  error "global_route failed without congestion: $message"
}
puts $summary "overflow_gcells $overflow"
if {$overflow > 0} {
  puts $summary "detailed_route not_run"
  close $summary
  write_db $out_dir/column_route.odb
  exit 0
}

detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set violations 0
set handle [open $out_dir/drc.rpt]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $handle
puts $summary "drc_violations $violations"
puts $summary "detailed_route done"
close $summary
write_db $out_dir/column_route.odb
