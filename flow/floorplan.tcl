source flow/setup.tcl

read_synth_netlist
set block [ord::get_db_block]

# synthesis buffers go, repair sizes the nets again after placement
remove_buffers

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set aspect 1.6
set core_margin 1.08

# the outline was frozen with the RTL: 153.90 x 246.24 um (the specification's die area goal). It was
# first derived from the synthesized area at 50% utilization, aspect 1.6, with a die width on a 1.35 um
# step, which puts both edges on the site (0.054) and row (0.27) grids; now it is held fixed, and a
# netlist that no longer fits at the starting utilization limit stops the stage
set die_width 153.90
set die_height [expr {$die_width * $aspect}]
set maximum_start_utilization 0.55
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_real_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

puts "floorplan: standard cells $cell_area um2, macros $macro_area um2"
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, margin %.2f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_margin]
set start_utilization [expr {($cell_area + $macro_area) / $core_real_area}]
puts [format "floorplan: starting utilization %.1f%%" [expr {100 * $start_utilization}]]
if {$start_utilization > $maximum_start_utilization} {
  error [format "floorplan: the netlist needs %.1f%% of the frozen core, more than %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $maximum_start_utilization}]]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# macro columns, west to east
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# macro pins sit on M4 tracks when the macro origin is on a 0.048 um step
set macro_y_step 0.048
set site_step 0.054

proc place_column {instances x} {
  global core_y0 core_y1 macro_y_step
  set height 0.0
  foreach inst $instances {
    set height [expr {$height + [um [[$inst getMaster] getHeight]]}]
  }
  set y [snap_down [expr {($core_y0 + $core_y1 - $height) / 2.0}] $macro_y_step]
  foreach inst $instances {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    puts [format "floorplan: %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
    set y [snap_up [expr {$y + [um [[$inst getMaster] getHeight]]}] $macro_y_step]
  }
}

set strip_width 20.0
set channel_width 7.0
set regfile_width [um [[[lindex [macro_instances fakeregfile_64x64] 0] getMaster] getWidth]]

# W1: delay ring
set delay_macros [macro_instances fakeregfile_128x64]
set column_w1_x [snap_up [expr {$core_x0 + $strip_width + $macro_halo_x}] $site_step]
place_column $delay_macros $column_w1_x

# W2: weight banks with the pilot macro at the north end, next to the estimator
set pilot_macros {}
set weight_macros {}
foreach inst [macro_instances fakeregfile_64x64] {
  if {[string match -nocase *pilot* [$inst getName]]} {
    lappend pilot_macros $inst
  } else {
    lappend weight_macros $inst
  }
}
if {[llength $pilot_macros] != 1 || [llength $weight_macros] != 3} {
  error "expected one pilot and three weight macros among fakeregfile_64x64, found [llength $pilot_macros] and [llength $weight_macros]"
}
set column_w2_x [snap_up [expr {$column_w1_x + $regfile_width + 2 * $macro_halo_x + $channel_width}] $site_step]
place_column [concat $weight_macros $pilot_macros] $column_w2_x

# smoothing state in the north-east corner
set state_macro [lindex [macro_instances fakeram7_64x256] 0]
set state_master [$state_macro getMaster]
set state_x [snap_down [expr {$core_x1 - [um [$state_master getWidth]]}] $site_step]
set state_y [snap_down [expr {$core_y1 - [um [$state_master getHeight]]}] $macro_y_step]
place_macro -macro_name [$state_macro getName] -location [list $state_x $state_y] -orientation R0 -exact
puts [format "floorplan: %s (%s) at %.3f %.3f" [$state_macro getName] [$state_master getName] $state_x $state_y]

# keep-outs: rows are cut around every macro and the placer is kept out of the halo, soft blockages keep
# placement out of the pin channels
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
foreach master $sram_masters {
  foreach inst [macro_instances $master] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $macro_halo_x]}] [expr {[$box yMin] - [dbu $macro_halo_y]}] \
      [expr {min([$box xMax] + [dbu $macro_halo_x], [dbu $core_x1])}] [expr {min([$box yMax] + [dbu $macro_halo_y], [dbu $core_y1])}]
  }
}
set pin_channel 2.0
foreach column [list $delay_macros [concat $weight_macros $pilot_macros] [list $state_macro]] {
  set x1 0
  set y0 1e12
  set y1 0
  foreach inst $column {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set x1 [expr {$x1 - [dbu $macro_halo_x]}]
  set blockage [odb::dbBlockage_create $block [expr {$x1 - [dbu $pin_channel]}] $y0 $x1 $y1]
  $blockage setSoft
}

# pins
proc place_pin_row {names side layer first last} {
  global die_width die_height
  set count [llength $names]
  set pitch [expr {($last - $first) / $count}]
  set track_offset 0.012
  set track_pitch 0.048
  set index 0
  foreach name $names {
    set along [expr {$first + ($index + 0.5) * $pitch}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $side {
      west  { set location [list 0.12 $along]; set size {0.24 0.024} }
      north { set location [list $along [expr {$die_height - 0.12}]]; set size {0.024 0.24} }
      south { set location [list $along 0.12]; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west edge, south corner northward, in the FFT and IFFT column order
set west_pins {fft_valid ifft_valid fft_block_start ifft_block_start fft_pilot ifft_pilot}
foreach bin {b0 b1} {
  foreach lane {xi xq yi yq} {
    lappend west_pins {*}[bus_bits fft_${bin}_$lane 8] {*}[bus_bits ifft_${bin}_$lane 8]
  }
}
place_pin_row $west_pins west M4 $core_y0 $core_y1

# north edge, configuration stream
set north_pins [concat cfg_valid [bus_bits cfg_data 32] cfg_ready cfg_rsp_ready cfg_rsp_valid [bus_bits cfg_rsp_data 32]]
place_pin_row $north_pins north M5 $core_x0 $core_x1

# south edge, clocks, resets and test, clock roots near the middle
set south_pins {}
foreach chain {0 1 2 3} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_pins test_mode rst_n clk scan_en cfg_rst_n cfg_clk
foreach chain {4 5 6 7} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $south_pins south M5 $core_x0 $core_x1

set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place in the pin plan: $unplaced"
}

write_db $pnr_dir/2_1_floorplan.odb
