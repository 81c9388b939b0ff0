Detailed routing of the first global route, stopped
====================================================

``make route`` on ``grt_01`` (flow 0bb7cd8), ``detailed_route`` on M2 to M7 with 8 threads and the router's default
end iteration. The run was stopped by hand after 1 hour 45 minutes, near the end of its second pass, because it
could not finish in time for this pass's sign-off run, and because its input had been made from ``place_08_scan``,
which the worst-path repair of ``place_09_scan_repair`` replaces.

===========================  ====================  ===================  ===================
pass                         elapsed at the end    violations           memory
===========================  ====================  ===================  ===================
0                            about 38 min          25,420               35.0 GB
1, at 90%                    46.7 min              6,885 (partial)      38.1 GB
===========================  ====================  ===================  ===================

Pin access and track assignment took about 10 minutes before the first pass. Each full pass over the design
took 40 to 47 minutes at 8 threads, and the router held 38 GB of the machine's 48 GB, which leaves no room for a
second large job beside it. No database was written. Most markers after the first pass lie where M2 and M3 carry
the most demand (46.9% and 58.1% in global routing).

Next: route from a global route of ``place_09_scan_repair`` as the first job of a pass, with time for about five
passes (3 to 4 hours), and nothing else of size beside it.
