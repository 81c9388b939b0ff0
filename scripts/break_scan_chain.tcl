read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# the scan input of one flop in the middle of the chains loses its net
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set victim [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_flops] \
  [expr {[llength $scan_flops] / 2}]]
puts "disconnecting SI of [$victim getName]"
[$victim findITerm SI] disconnect
write_db $::env(CHECK_BAD_ODB)
