source flow/views.tcl

set failures 0
proc fail {text} {
  global failures
  puts "views check: $text"
  incr failures
}

proc compare_ports {label ports reference} {
  foreach name [dict keys $reference] {
    if {![dict exists $ports $name]} {
      fail "$label lacks port $name"
    } elseif {[dict get $ports $name] ne [dict get $reference $name]} {
      fail "$label has $name as [dict get $ports $name], the netlist as [dict get $reference $name]"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $reference $name]} {
      fail "$label has port $name, which the netlist lacks"
    }
  }
}

# every view is there
set views {snowfinch_mce.lef snowfinch_mce.gds snowfinch_mce.v snowfinch_mce_physical.v snowfinch_mce_pins.csv
  snowfinch_mce_func.sdc snowfinch_mce_shift.sdc parasitics.txt}
foreach corner [dict keys $views_corners] {
  lappend views snowfinch_mce_$corner.lib snowfinch_mce_$corner.spef
}
foreach view $views {
  if {![file exists $views_dir/$view] || [file size $views_dir/$view] == 0} {
    fail "$views_dir/$view is missing"
  }
}

# netlist ports, bus bits by name
set netlist_ports {}
set physical_cells 0
if {[file exists $views_dir/snowfinch_mce.v]} {
  set handle [open $views_dir/snowfinch_mce.v]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set netlist_ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set netlist_ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7} $line]} {
      incr physical_cells
    }
  }
  close $handle
  puts "views check: netlist has [dict size $netlist_ports] ports"
  if {$physical_cells} {
    fail "snowfinch_mce.v holds $physical_cells tap, fill or decap cells"
  }
}

# abstract, read back on the technology LEF
set lef_ports {}
set lef_centres {}
if {[file exists $views_dir/snowfinch_mce.lef]} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $views_dir/snowfinch_mce.lef
  set master [[ord::get_db] findMaster snowfinch_mce]
  if {$master eq "NULL"} {
    fail "snowfinch_mce.lef holds no macro snowfinch_mce"
  } else {
    set dbu_per_um [[[ord::get_db] getTech] getDbUnitsPerMicron]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes $box
        }
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach box $shapes {
          dict set layers [[$box getTechLayer] getName] 1
        }
        puts "views check: supply $name ([$mterm getSigType]), [llength $shapes] shapes on [dict keys $layers]"
        if {[dict keys $layers] ne "M7"} {
          fail "supply pin $name is on [dict keys $layers], not on M7 alone"
        }
        dict set supplies [$mterm getSigType] $name
        continue
      }
      dict set lef_ports $name [string tolower [$mterm getIoType]]
      set box [lindex $shapes 0]
      dict set lef_centres $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu_per_um}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu_per_um}]]
    }
    foreach type {POWER GROUND} {
      if {![info exists supplies] || ![dict exists $supplies $type]} {
        fail "snowfinch_mce.lef has no $type pin"
      }
    }
    puts [format "views check: abstract %.3f x %.3f um, %d signal pins" \
      [expr {double([$master getWidth]) / $dbu_per_um}] [expr {double([$master getHeight]) / $dbu_per_um}] [dict size $lef_ports]]
    compare_ports snowfinch_mce.lef $lef_ports $netlist_ports
  }
}

# pin list rows against the netlist, centres against the abstract
if {[file exists $views_dir/snowfinch_mce_pins.csv]} {
  set handle [open $views_dir/snowfinch_mce_pins.csv]
  gets $handle header
  set list_ports {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name direction edge layer x y width
    if {[dict exists $list_ports $name]} {
      fail "pin list has $name twice"
    }
    dict set list_ports $name $direction
    if {[dict exists $lef_centres $name]} {
      lassign [dict get $lef_centres $name] lef_x lef_y
      if {abs($lef_x - $x) > 0.001 || abs($lef_y - $y) > 0.001} {
        fail "pin list puts $name at $x $y, the abstract at $lef_x $lef_y"
      }
    }
  }
  close $handle
  puts "views check: pin list has [dict size $list_ports] rows"
  compare_ports snowfinch_mce_pins.csv $list_ports $netlist_ports
}

# ports timed in the functional mode, by the clock whose edge they are timed against
set timed_ports {
  fft_*           clk     {setup hold}
  ifft_*          clk     {{Reg Clk to Q}}
  cfg_valid       cfg_clk {setup hold}
  cfg_data*       cfg_clk {setup hold}
  cfg_rsp_ready   cfg_clk {setup hold}
  cfg_ready       cfg_clk {{Reg Clk to Q}}
  cfg_rsp_valid   cfg_clk {{Reg Clk to Q}}
  cfg_rsp_data*   cfg_clk {{Reg Clk to Q}}
  rst_n           clk     {setup}
  cfg_rst_n       cfg_clk {setup}
  clk             {}      {{max clock tree path} {min clock tree path}}
  cfg_clk         {}      {{max clock tree path} {min clock tree path}}
}

foreach corner [dict keys $views_corners] {
  set file $views_dir/snowfinch_mce_$corner.lib
  if {![file exists $file]} {
    continue
  }
  read_liberty $file
  set library [sta::find_liberty snowfinch_mce_$corner]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell snowfinch_mce]}]
  if {$cell eq "NULL"} {
    fail "$file has no cell snowfinch_mce in a library snowfinch_mce_$corner"
    continue
  }

  set lib_ports {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend members [$bits next]
      }
      $bits finish
    }
    foreach member $members {
      set name [$member bus_name]
      # the model lists the supplies as plain inputs, the abstract holds them as supply pins
      if {$name in {VDD VSS}} {
        continue
      }
      dict set lib_ports $name [sta::liberty_port_direction $member]
    }
  }
  $ports finish
  compare_ports [file tail $file] $lib_ports $netlist_ports

  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from_name [expr {$from eq "NULL" ? "" : [$from bus_name]}]
    dict lappend arcs [[$arc_set to] bus_name] [list $from_name [$arc_set role]]
  }
  set checked 0
  foreach name [dict keys $netlist_ports] {
    foreach {pattern clock roles} $timed_ports {
      if {![string match $pattern $name]} {
        continue
      }
      foreach role $roles {
        set found [expr {[dict exists $arcs $name] && [list $clock $role] in [dict get $arcs $name]}]
        if {!$found} {
          fail "[file tail $file] has no $role arc on $name[expr {$clock eq "" ? "" : " from $clock"}]"
        }
        incr checked
      }
      break
    }
  }
  puts "views check: [file tail $file] has [dict size $lib_ports] signal ports and [llength [$cell timing_arc_sets]] arc sets, $checked required arcs looked for"
}

if {$failures} {
  puts "views check: $failures failed"
  exit 1
}
puts "views check: passed"
