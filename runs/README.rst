Runs
====

``runs.csv`` holds one line for each stage of a run that decided something. Synthesis
slack is the synthesis tool's estimate of the layout. Placement slack is at SS with 5% OCV
and 21 ps of setup uncertainty, ideal clocks and parasitics estimated from the placement.
It rests on the SRAMs' typical-only views (derated by 10%), so it is an estimate. Cell
counts leave out taps and endcaps. The wall time of a placement line is the flow up to that
stage, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - LANES
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ns)
     - SLVT
   * - synth_3
     - fcor_shard
     - 2
     - synthesis
     - 76,936
     - -61
     -
     - 8.0%
   * - synth_3
     - fcor_shard
     - 1
     - synthesis
     - 61,173
     - -59
     -
     - 7.9%
   * - synth_3
     - fcor
     - 2
     - synthesis
     - 44,044
     - -69
     -
     - 2.0%
   * - synth_3
     - fcor
     - 1
     - synthesis
     - 43,837
     - -67
     -
     - 4.4%
   * - place_2
     - fcor_shard
     - 2
     - detailed placement
     - 82,814
     - -423.6
     - -1,672
     - 14.9%
   * - place_4
     - fcor_shard
     - 2
     - global placement
     - 86,235
     - -166.4
     - -43.0
     - 7.2%
   * - place_4
     - fcor_shard
     - 2
     - detailed placement
     - 86,281
     - -165.3
     - -50.0
     - 7.3%
   * - place_4
     - fcor_shard
     - 2
     - placement repair
     - 84,446
     - -80.9
     - -26.9
     - 9.6%

Records: ``first_synthesis.rst`` (cell counts at both settings of LANES, and the outline)
and ``shard_first_placement.rst`` (floorplan, bank read cycles and the paths that limit the
shard). ``fcor_shard_placed.png`` shows the shard after placement repair.
``top_first_placement.rst`` covers the top's floorplan and placement on the shard's trial
views, with ``fcor_placed.png`` and ``fcor_placed_center.png``. Top cell counts and
utilization include taps, and utilization is over the center region and both channels.
``clean_checkout_placement.rst`` records both levels placed from a clean checkout (synth_4,
place_5 and top_place_10), where both meet the 714 ps period at placement; the pictures
of the top are from that run.

``first_layout_pass.rst`` records the clock trees, routing, GDS and sign-off of both
levels (shard_route_1 to shard_route_6, top_route_1 to top_route_4), with the pictures
``fcor_shard_routed.png``, ``fcor_routed.png`` and ``fcor_routed_center.png``. Routed
figures are the flow's own after the routed repair, on one extraction, or the sign-off
tool's where the line says so; utilization there is over each level's own placeable area
(``make check-utilization``). ``rebank_record.txt`` is written by
``flow/scripts/rebank_record.tcl`` from the routed shard (``make rebank-record``).

