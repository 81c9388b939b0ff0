# a fault for the own clock-tree check: the tree's clock buffer with the most loads becomes the weakest
# buffer, so that the pins of its net go over the transition limit
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set best ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
  if {$loads > $most} {
    set most $loads
    set best $inst
  }
}
if {$best eq ""} {
  error "no clock buffer in $::env(CHECK_ODB)"
}
$best swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "weakened [$best getName] ($most loads) to BUFx2_ASAP7_75t_R"
write_db $::env(CHECK_BAD_ODB)
