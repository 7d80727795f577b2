Both levels placed from a clean checkout
========================================

These runs come from a clean checkout of commit 1f050d9, built by the landing check's
steps in order (``.ci/run``): synthesis of both levels (synth_4), the shard's floorplan,
scan swap, placement, stitching and repair (place_5), the shard's trial views, and the
top's placement (top_place_10). Timing is at SS with 5% OCV, 21 ps of setup uncertainty,
ideal clocks and parasitics estimated from the placement; the SRAMs' views are typical
only and derated by 10%, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after repair
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
   * - ``fcor_shard`` (place_5)
     - 91,433
     - 159.4 x 186.8
     - 69.6% of the core
     - +21.8
     - 0
     - +11.1
     - 8.6%
   * - ``fcor`` (top_place_10)
     - 54,967
     - 1,038.0 x 210.8
     - 62.6% of the center region, 28.6% with channels
     - +29.3
     - 0
     - +26.4
     - 6.8%

A second clean run of the same RTL (commit 7676c7b, the landing check's own steps) gave
+12.8 ps with +2.7 ps of hold for the shard and +20.0 ps with +27.0 ps of hold for the
top. The synthesis and placement at eight threads do not repeat exactly, so the margin
at placement is about 13 to 30 ps, not a single figure.

What changed since the first placements
-----------------------------------------

The shard moved from -80.9 ps (place_4) to +21.8 ps. The chain inputs had passed a
192-bit select and a queue take driven by the raw input valid; the hops now take their
merge select from registered state and register ``alert_out_ready``, and the sketch's L1
now starts at registers with both candidate words compared in parallel.

The top moved from -192.6 ps (top_place_8) and -76.9 ps (the first clean run of commit
5363481) to +29.3 ps. Three causes were read from the paths:

* ``scan_out`` ports at -193 ps, with the 320 ps descriptor budget outside. The scan pins
  carry nothing in the functional mode; they now keep 10% of the period outside.
* The T2 hash at -189 ps, in a center region 62.7 um wide and 181 um tall. The hash
  trees now end at four partial sums in T2, and T3 adds the last two XOR levels.
* The key buses to the end shards at -71 ps (``u_dispatch.dst_time[2]`` to ``u_shard0``,
  535 ps of repeated wire over about 480 um). The far shards now take their entries
  through a repeater stage in the channel, which adds one cycle of latency for them (22
  of 24 at the worst shard) and two to their credit round trip.

The scan hop from ``u_shard2`` to ``u_shard5`` (-77 ps) showed only because the shards'
views cannot carry ``scan_en`` = 0; the flow's placement sets it false in
``flow/fcor/blocks.sdc``, while sign-off times the layout flat. (That last point was
wrong: sign-off also reads the shards through their views, so the exception has since
moved into ``fcor_func.sdc``; see ``first_layout_pass.rst``.)

Not run
-------

Clock trees, routing, hold repair in the shift mode, IR drop and the full sign-off run.
The top's synthesis estimate still names a register-port path (``u_regs.window_len``,
-628 ps before repair) that placement repair closes; it was not traced further.
