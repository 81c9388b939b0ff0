# placement coloured by unit, to judge the floorplan against the data flow; the highlight groups' colours
# are listed beside the picture in doc/plan.rst
read_db $::env(FLOW_UNIT_IMAGE_ODB)

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach {group pattern} {
    0 update_engines.file.*
    1 update_engines.unit??0??.*
    2 update_engines.unit??1??.*
    3 combiner.*
    4 delay_ring.*
    4 weight_banks.*
    4 update_engines.writer.*
    5 estimation.*
    6 cfg_*
    6 core_config.*
  } {
    set count [select -type Inst -name $pattern -highlight $group]
    if {$count == 0} {
      error "unit image: no instance matches $pattern"
    }
    puts "unit image: group $group, $pattern, $count instances"
  }
  gui::clear_selections
  save_image -width 640 $::env(FLOW_UNIT_IMAGE)
} false
