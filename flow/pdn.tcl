source flow/setup.tcl

read_db $pnr_dir/2_1_floorplan.odb

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_vt -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, M5 and M6 mesh, M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, below the deck's 45 nm spacing, so the M6 to M7 arrays get an explicit pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM rails are horizontal M4 inside the macros. The core mesh's M5 pairs (pitch 5.4 um) cross an
# 8.36 um wide register-file macro once or twice, so its rails reached M5 at one or two points per net
# (44 VSS cuts on a delay-ring macro); the macros drew about 70 of the block's 95 mW at the workload and
# the drop peaked there. Each macro gets its own M5 pairs at a quarter of the core pitch (1.35 um),
# which pdngen puts in place of the core's M5 over the macro, tied down to the M4 rails and up to the
# core's M6 straps
# no halo above and below: the macros of a column abut, and overlapping grids cut each other's M5 short
# of the end rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo_x 0 $macro_halo_x 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# every M4 rail of every macro reaches M5 at several points: fewer than minimum_rail_cuts on any rail
# stops the stage (the macros are placed R0, so a rail lies at the macro's origin plus its LEF shape)
set minimum_rail_cuts 3
foreach master $sram_masters {
  foreach inst [macro_instances $master] {
    lassign [$inst getLocation] origin_x origin_y
    set counts {}
    foreach net_name {VDD VSS} {
      set cuts {}
      foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            continue
          }
          set via [$wire getTechVia]
          set via_name [expr {$via ne "NULL" ? [$via getName] : [[$wire getBlockVia] getName]}]
          if {[string match -nocase "VIA45*" $via_name]} {
            lappend cuts [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
          }
        }
      }
      set rails 0
      set fewest 1000000
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M4"} {
            continue
          }
          set x0 [expr {$origin_x + [$box xMin]}]
          set x1 [expr {$origin_x + [$box xMax]}]
          set y0 [expr {$origin_y + [$box yMin]}]
          set y1 [expr {$origin_y + [$box yMax]}]
          set count 0
          foreach cut $cuts {
            lassign $cut x y
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
              incr count
            }
          }
          incr rails
          set fewest [expr {min($fewest, $count)}]
        }
      }
      lappend counts "$net_name $rails rails, fewest cuts on a rail $fewest"
      if {$rails == 0 || $fewest < $minimum_rail_cuts} {
        error "pdn: [$inst getName] $net_name: $rails M4 rails, one with $fewest M4 to M5 cuts, fewer than $minimum_rail_cuts"
      }
    }
    puts "pdn: [$inst getName]: [join $counts {; }]"
  }
}

write_db $pnr_dir/2_2_pdn.odb
