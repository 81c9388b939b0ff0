# The ECO's rule check in a session of its own: the detailed router's check (drt::check_drc) in the tiles that
# the ECO session lists, on the database that it names (flow/eco.tcl, start_router_check): the file named by
# ECO_CHECK_TILES holds the tag, the database and the tiles, a line each. Writes a line with the count of
# tiles, then one line for each marker between two nets: {rule layer x1 y1 x2 y2 {nets}}, in um.
set threads [thread_count]
source flow/setup.tcl
set_thread_count $threads
source flow/eco_markers.tcl
set ::markers_single 0

set file [open $::env(ECO_CHECK_TILES)]
set tag [gets $file]
set database [gets $file]
set tiles [gets $file]
close $file
read_db $database
set markers [router_check $tiles $tag]
set out [open $report_dir/eco_router_$tag.txt w]
puts $out "tiles [llength $tiles]"
foreach marker $markers {
  puts $out [list {*}$marker]
}
close $out
puts "eco check: $::markers_single markers with one net left"
