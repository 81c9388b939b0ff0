The ECO routed on the whole block, on a development routed layout (``eco_13``)
============================================================================

What was run. The ECO in three sessions as committed after this run (the repair, ``flow/eco.tcl``, at 8
threads; the routing on the whole block, ``flow/eco_route.tcl``, at 14; the checks and timing report,
``flow/eco_report.tcl``, at 8), in a scratch build folder on the routed database of the development run
``route_06`` (commit 1637d98's flow, 0 violations after detailed routing; see ``eco_12``). Repair 01:55 to
02:03, routing 02:03 to 02:21, report 02:21 to 02:30. The finish (``flow/finish.tcl``) then wrote the final
database and GDS, and the sign-off command ran on them, first ``--only routing`` and then in full, each with
an output folder of its own. The report session's code was changed afterwards only in its comments and in
no longer taking a round number (a repair round in it was tried and taken out, below); the layout does not
depend on it.

.. code-block:: text

   eco: buffers added: design 8, setup 0, skew 0, hold 25, total 33
   eco: router check of the routed layout, 70 tiles in 468 s, 10 markers between two nets, 3 of them corner spacing
   eco: 61 nets to route, 3 of them at markers of the routed layout
   eco route: incremental pass over 61 nets, 161 violations in 387 s
   eco route: repair pass, 37 violations in 401 s
   eco route: repair pass, 0 violations in 37 s
   eco route: 61 nets routed in 1015 s, 0 violations left by the detailed router      (peak 38.2 GB)
   slow: setup wns 11.6 ps, tns 0.0 ps, hold wns 5.9 ps, tns 0.0 ps                  (own extraction)
   fast: setup wns 355.7 ps, tns 0.0 ps, hold wns 5.1 ps, tns 0.0 ps
   clock clk slow: 14288 sinks, arrival min 453.5 max 495.9 mean 477.1 ps, spread 42.4 ps (the stage's own report)
   eco report: 0 M2.S.6 and M3.S.6 markers between two nets; router check of 70 tiles, 9 markers between
               two nets, 1 of them corner spacing (M4 at 134.561 44.376, _059365_ and
               update_engines.unit[1].core.trace_add._040_), 8 end-of-line keep-outs
   signoff run --only routing:  PASS  routing  6 of 6 items passed, 762 s

The full sign-off command on the same finished layout (``signoff run -j 10``, its own output folder, 03:16 to
04:15, beside other work):

.. code-block:: text

   PASS  routing 6 of 6, drc 3 of 3, lvs 7 of 7, slack 42 of 42, clocks 16 of 16, power 4 of 4, ir 2 of 2,
         electrical, parasitics, corners, gatesim, equiv, crossings, grid, macros, sdc and the rest
   FAIL  record  16 of 18 items passed
         fail excepted_endpoints: 5364, recorded as 3970 (within 0.02)
         fail timed_endpoints: 63400, recorded as 61974 (within 1.24e+03)
   figures: setup_slack_ns=0.011639 hold_slack_ns=0.005073 power_mw=97.794 cell_area_um2=18010
            wire_length_um=7.2206e+05
   SIGNOFF FAIL snowfinch_mce (not signed off): 28 passed; failed: record

The ``record`` group compares the run with ``runs/signoff.csv``, which still holds release 1.1's figures; the
rebuilt tree's clock gate clones and scan order moved the counts of timed and excepted endpoints. The
release run renews that file with ``--record``, as the release runs before it did. The views, the project's
own checks (``make checks``), the column check and the scan shift simulation were not run on this layout.

Reading. The incremental pass (rip-up mode 3 of ``drt::step_dr``) routed the 61 nets with every other wire
kept, and the router's own repair passes, which reroute nets at markers whoever owns them, ended at no
violation in 13 minutes after the pass. The router's check in tiles found nine markers between two nets;
eight of them, and the corner marker, lie where the check of the routed layout before the ECO had them
(the corner marker's net was one of the three routed again and came back to the same corner), and one
end-of-line keep-out on M3 at (81.09, 36.32) um is new. Sign-off's routing group reported none of them and
passed. The register file corner where release_06 failed (89 to 99, 41 to 56 um) is clean. Setup (+11.6
ps at SS), hold (+5.1 ps at FF) and power (97.8 mW) come out as in release_06.

A repair round in the report session (the corner marker's net routed again under an obstruction, in a
further routing session at 8 threads) was started on this layout and stopped before it ended, since
sign-off had passed without it; it is not in the flow.
