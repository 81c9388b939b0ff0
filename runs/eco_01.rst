ECO stage on the routed layout, stopped
=======================================

``flow/eco.tcl`` (commit 1ffe016) on the routed database of ``route_02``, in a build folder of its own at 8
threads, beside the sign-off records. It was the first run of the stage at full size. It was stopped by hand
during the detailed router's first pass, because that pass had grown to the memory and pace of a full routing
pass and could not end in time for this sign-off. No database was written, and the sign-off of ``signoff_01``
stands on the layout without the ECO.

================================  =====================  =====================
item                              routed (route_02)      after ECO repair
================================  =====================  =====================
setup WNS / TNS, slow             -90.1 / -2,551 ps      -68.0 / -184 ps
failing setup endpoints, slow     52
hold WNS, slow / fast             -2.8 / -5.6 ps         repaired, 41 buffers
================================  =====================  =====================

Sizing and pin swaps took setup from -90.1 to -68.0 ps and moved the worst endpoint to
``update_engines.unit[0].core.n_low[19]``, the register-file read path. Useful skew then delayed the capture
clocks of eight divider flops with 14 ``BUFx2`` cells (up to 97.6 ps, capture slack -68.0 to +15.9 ps). The
setup figure after the skew buffers was not reported before the run was stopped. The skew buffers opened hold
misses of up to -52.2 ps on 60 scan-input endpoints, since the skew step judges hold with ``scan_en`` held low
and the hold repair frees it; the hold repair closed them with 41 buffers. In all 61 cells were new, resized
or moved, and 224 nets were to be routed again.

The incremental detailed route then took 13 minutes for pin access and track assignment and entered a first pass over the whole
design, at 34.8 GB after 6 minutes, as large as the first pass of ``route_02`` (46 minutes). It was stopped
there.

Next: route only the 224 changed nets (for example by bounding the router to their region or splicing their
wires into the routed DEF), and make the skew step judge the scan-input hold as the hold repair does.
