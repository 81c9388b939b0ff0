# The ECO's rule check in a session of its own: the detailed router's check (drt::check_drc) in the tiles that
# the ECO session lists, on the database that it wrote (flow/eco.tcl, router_markers). Writes a line with the
# count of tiles, then one line for each marker between two nets: {rule layer x1 y1 x2 y2 {nets}}, in um.
set threads [thread_count]
source flow/setup.tcl
set_thread_count $threads
source flow/eco_markers.tcl
set ::markers_single 0

set file [open $pnr_dir/eco_check_tiles.txt]
set tag [gets $file]
set tiles [gets $file]
close $file
read_db $pnr_dir/eco_check.odb
set markers [router_check $tiles $tag]
set out [open $report_dir/eco_router_$tag.txt w]
puts $out "tiles [llength $tiles]"
foreach marker $markers {
  puts $out [list {*}$marker]
}
close $out
puts "eco check: $::markers_single markers with one net left"
