source flow/views.tcl

read_db $views_odb
read_corner_views typical

# taps, fill and decap have no Liberty view and no signal pin, and stay out of the integration netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [get_lib_cells -quiet */[$master getName]] ne ""} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
puts "netlist: [llength $physical_only] physical-only masters left out of snowfinch_mce.v"

write_verilog -remove_cells $physical_only $views_dir/snowfinch_mce.v
write_verilog -include_pwr_gnd $views_dir/snowfinch_mce_physical.v
