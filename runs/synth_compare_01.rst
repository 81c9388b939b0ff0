Synthesis after a comment change in the configuration crossing
==============================================================

``make synth`` with ``FLOW_BUILD`` set to an empty folder, on the working tree of the main branch after
commit 70175fa with one change to the RTL: the two comment lines above the ``clear_pending`` register
in ``rtl/mce_cfg_crossing.sv`` were reworded, and the file keeps its 117 lines, so every source
position that synthesis writes into the netlist's ``src`` attributes is unchanged. Started 18:48 and
ended 18:56 (9 min) at eight threads, exit status 0, with 126,175 cells as in ``release_10``.

The netlists equal those of ``release_10`` (commit 85c5538) to the byte:

.. code-block:: text

   8e55c1dedc8dc574312fb30828eff4a3  1_2_yosys.v        (this run and release_10)
   c349a79a86d06bcffcb8beb9c0b81bd2  1_synth_flat.v     (this run and release_10)

No flow script, constraint or setting changed between commit 85c5538 and this one, so every later stage
reads the same inputs as in ``release_10``, whose stages repeat exactly at pinned thread counts (its
record gives the same ECO database in three starts). The layout of release 1.3 is therefore the layout
of this RTL. The later stages were not run here.
