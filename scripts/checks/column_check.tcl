source scripts/checks/results.tcl

results_open column_check
set views_dir build/pnr/views
if {[info exists ::env(CHECK_VIEWS_DIR)] && $::env(CHECK_VIEWS_DIR) ne ""} {
  set views_dir $::env(CHECK_VIEWS_DIR)
}
set lef_path $views_dir/snowfinch_mce.lef
if {[info exists ::env(CHECK_LEF)] && $::env(CHECK_LEF) ne ""} {
  set lef_path $::env(CHECK_LEF)
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set corners {slow fast typical}
set inputs [list $tech_lef $lef_path]
foreach corner $corners {
  lappend inputs $views_dir/snowfinch_mce_$corner.lib
}
foreach path $inputs {
  if {![file exists $path]} {
    check_fail column "missing $path"
  }
}

# slice abstract
foreach path [list $tech_lef $lef_path] {
  if {[catch {read_lef $path} message]} {
    check_fail column "$path cannot be read: $message"
  }
}
set master [[ord::get_db] findMaster snowfinch_mce]
if {$master eq "NULL"} {
  check_fail column "$lef_path holds no snowfinch_mce"
}

# ports of the slice, bus bits gathered by name
set ports {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    if {[dict exists $ports $base]} {
      lassign [dict get $ports $base] direction msb lsb
      dict set ports $base [list $direction [expr {max($msb, $bit)}] [expr {min($lsb, $bit)}]]
    } else {
      dict set ports $base [list $direction $bit $bit]
    }
  } else {
    dict set ports $name [list $direction]
  }
}
if {[dict size $ports] == 0} {
  check_fail column "snowfinch_mce in $lef_path has no signal pins"
}

# Column netlist. Both clocks are shared by the column, every other port of a slice goes to a top
# port of its own, and the connections made are kept to be found again after linking.
set slices 64
set shared {clk cfg_clk}
set netlist_path [file rootname $result_file].v
set port_names $shared
set declarations {}
foreach name $shared {
  lappend declarations "  input $name;"
}
set instances {}
set connected {}
for {set index 0} {$index < $slices} {incr index} {
  set instance slice_$index
  set connections {}
  dict for {name spec} $ports {
    lassign $spec direction msb lsb
    if {$name in $shared} {
      set net $name
    } else {
      set net ${instance}_$name
      lappend port_names $net
      lappend declarations "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$net;"
    }
    lappend connections ".$name\($net\)"
    if {$msb eq ""} {
      lappend connected [list $instance $name $net]
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend connected [list $instance "$name\[$bit\]" [expr {$name in $shared ? $net : "$net\[$bit\]"}]]
      }
    }
  }
  lappend instances "  snowfinch_mce $instance ([join $connections {, }]);"
}
set netlist [open $netlist_path w]
puts $netlist "module snowfinch_mce_column ([join $port_names {, }]);"
puts $netlist [join $declarations \n]
puts $netlist [join $instances \n]
puts $netlist endmodule
close $netlist

# timing views and link
define_corners {*}$corners
foreach corner $corners {
  if {[catch {read_liberty -corner $corner $views_dir/snowfinch_mce_$corner.lib} message]} {
    check_fail column_link "snowfinch_mce_$corner.lib cannot be read: $message"
  }
}
if {[catch {read_verilog $netlist_path} message]} {
  check_fail column_link "$netlist_path cannot be read: $message"
}
if {[catch {link_design snowfinch_mce_column} message]} {
  check_fail column_link "link_design failed on $netlist_path: $message"
}
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# every pin of the abstract has a port in every timing view, and the reverse
set undefined {}
set lef_pins {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] 1
}
foreach corner $corners {
  set cell [get_lib_cells snowfinch_mce_$corner/snowfinch_mce]
  if {[llength $cell] != 1} {
    check_fail column_link "snowfinch_mce_$corner.lib holds no snowfinch_mce"
  }
  set liberty_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set liberty_pins [get_name $pin] 1
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $liberty_pins $name]} {
      lappend undefined "$name not in snowfinch_mce_$corner.lib"
    }
  }
  foreach name [dict keys $liberty_pins] {
    if {![dict exists $lef_pins $name] && ![dict exists $ports $name]} {
      lappend undefined "$name of snowfinch_mce_$corner.lib not in the abstract"
    }
  }
}

# Every connection written is found on its pin. A connection to a port that the abstract lacks is
# only a warning of read_verilog, so it shows here as a connection that is missing.
foreach entry $connected {
  lassign $entry instance pin net
  set iterm [[$block findInst $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend undefined "$instance/$pin"
  } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
    lappend undefined "$instance/$pin not on $net"
  }
}
target undefined_pins [llength $undefined] max 0 [lrange $undefined 0 2]

# pins of the slices without a net, and top ports that reach no slice
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ($name in $supply_pins && [$net getName] ne $name)} {
      lappend unconnected "[$inst getName]/$name"
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend unconnected [$bterm getName]
  }
}
target unconnected_pins [llength $unconnected] max 0 [lrange $unconnected 0 2]
target column_slices [llength [$block getInsts]] equal $slices

# Placement. The slices are stacked at the column's pitch above a channel of the same height as
# the channels between them, so a slice that is not exactly one pitch apart shows as an overlap,
# a gap or an offset.
set pitch [ord::microns_to_dbu $::env(COLUMN_PITCH)]
set width [$master getWidth]
set channel [expr {$pitch - [$master getHeight]}]
$block setDieArea [odb::Rect column_die 0 0 $width [expr {$slices * $pitch + $channel}]]
for {set index 0} {$index < $slices} {incr index} {
  set inst [$block findInst slice_$index]
  $inst setOrient R0
  $inst setOrigin 0 [expr {$channel + $index * $pitch}]
  $inst setPlacementStatus FIRM
}

# legality: no overlap, inside the die, one pitch apart
set die [$block getDieArea]
set boxes {}
for {set index 0} {$index < $slices} {incr index} {
  lappend boxes [[$block findInst slice_$index] getBBox]
}
set overlaps 0
set outside 0
set off_pitch 0
for {set index 0} {$index < $slices} {incr index} {
  set box [lindex $boxes $index]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr outside
  }
  for {set other [expr {$index + 1}]} {$other < $slices} {incr other} {
    set next [lindex $boxes $other]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      incr overlaps
    }
  }
  if {$index > 0} {
    set below [lindex $boxes [expr {$index - 1}]]
    if {[$box yMin] - [$below yMin] != $pitch || [$box xMin] != [$below xMin] || [$box xMax] != [$below xMax]} {
      incr off_pitch
    }
  }
}
set detail [format "slice %.3f x %.3f um, pitch %.3f um, channel %.3f um" [ord::dbu_to_microns $width] \
  [ord::dbu_to_microns [$master getHeight]] [ord::dbu_to_microns $pitch] [ord::dbu_to_microns $channel]]
target slice_overlaps $overlaps max 0 $detail
target slices_outside_die $outside max 0 [format "die %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] \
  [ord::dbu_to_microns [$die dy]]]
target slices_off_pitch $off_pitch max 0 "of [expr {$slices - 1}] neighbours"

# the chip's M8 straps meet every slice at the same offset only if the pitch is a whole number of
# their period
set m8_period [ord::microns_to_dbu 21.6]
target pitch_off_m8_period [ord::dbu_to_microns [expr {$pitch % $m8_period}]] max 0 \
  "[expr {$pitch / $m8_period}] whole periods of 21.6 um"

# west pins of every slice, centres in database units
set west {}
for {set index 0} {$index < $slices} {incr index} {
  set inst [$block findInst slice_$index]
  set inst_box [$inst getBBox]
  dict set west $index {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in $supply_pins} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] == [$inst_box xMin]} {
      dict set west $index $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# west pins as the FFT and IFFT column sees them, from the column's south-west corner
set handle [open build/checks/column_west_pins.csv w]
puts $handle "slice,port,x_um,y_um"
for {set index 0} {$index < $slices} {incr index} {
  set rows {}
  dict for {name center} [dict get $west $index] {
    lappend rows [list $name {*}$center]
  }
  foreach row [lsort -integer -index 2 $rows] {
    lassign $row name x y
    puts $handle [format "%d,%s,%.3f,%.3f" $index $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
close $handle

# each west pin one pitch above the same pin of the slice below
set misaligned {}
for {set index 1} {$index < $slices} {incr index} {
  set below [dict get $west [expr {$index - 1}]]
  set above [dict get $west $index]
  foreach name [lsort -unique [concat [dict keys $below] [dict keys $above]]] {
    if {![dict exists $below $name] || ![dict exists $above $name]} {
      lappend misaligned "slice_$index/$name"
      continue
    }
    lassign [dict get $below $name] x_below y_below
    lassign [dict get $above $name] x_above y_above
    if {$x_above != $x_below || $y_above - $y_below != $pitch} {
      lappend misaligned "slice_$index/$name"
    }
  }
}
target west_pins_misaligned [llength $misaligned] max 0 [lrange $misaligned 0 2]

# column order, from the south end northward: the order of the interface specification, once per slice
set slice_order {fft_valid ifft_valid fft_block_start ifft_block_start fft_pilot ifft_pilot}
foreach bin {b0 b1} {
  foreach lane {xi xq yi yq} {
    foreach side {fft ifft} {
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend slice_order "${side}_${bin}_$lane\[$bit\]"
      }
    }
  }
}
set expected {}
set found {}
for {set index 0} {$index < $slices} {incr index} {
  foreach name $slice_order {
    lappend expected slice_$index/$name
  }
  dict for {name center} [dict get $west $index] {
    lappend found [list slice_$index/$name [lindex $center 1]]
  }
}
set found [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
set misplaced 0
set first_miss -1
for {set position 0} {$position < max([llength $found], [llength $expected])} {incr position} {
  if {[lindex $found $position] ne [lindex $expected $position]} {
    incr misplaced
    if {$first_miss < 0} {
      set first_miss $position
    }
  }
}
if {$first_miss < 0} {
  set detail "[llength $found] pins, [llength $slice_order] a slice"
} else {
  set detail "first at position $first_miss from the south:\
    [lindex $found $first_miss] where [lindex $expected $first_miss] belongs"
}
target west_pin_order $misplaced max 0 $detail

# Setup at SS with the port budgets of the interface specification on the top ports. The top
# clocks are ideal, and OpenSTA then leaves the clock tree delay that each timing model carries out
# of the slice's arcs, so the slack shows that the column links and times, not the chip's budgets.
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_groups -asynchronous -group clk -group cfg_clk
set_input_delay -clock clk -max 360 [get_ports slice_*_fft_*]
set_output_delay -clock clk -max 420 [get_ports slice_*_ifft_*]
set_load 5 [get_ports slice_*_ifft_*]
set_input_delay -clock cfg_clk -max 1800 [get_ports {slice_*_cfg_valid slice_*_cfg_data[*] slice_*_cfg_rsp_ready}]
set_output_delay -clock cfg_clk -max 1800 [get_ports {slice_*_cfg_ready slice_*_cfg_rsp_valid slice_*_cfg_rsp_data[*]}]
set_load 10 [get_ports {slice_*_cfg_ready slice_*_cfg_rsp_valid slice_*_cfg_rsp_data[*]}]

if {[catch {
  report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1]
} message]} {
  check_fail setup_slow "report_checks failed: $message"
}
set worst {}
foreach path $paths {
  set clock [get_property [get_property $path endpoint_clock] name]
  dict set worst $clock [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach clock {clk cfg_clk} {
  if {![dict exists $worst $clock]} {
    target setup_paths_$clock 0 min 1 "no path at SS"
    continue
  }
  lassign [dict get $worst $clock] slack endpoint
  target setup_paths_$clock 1 min 1 "a path at SS"
  target setup_slack_${clock}_slow $slack none - "ps, worst at $endpoint"
}

results_close
