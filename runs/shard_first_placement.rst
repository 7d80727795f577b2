Shard: first floorplan and placement
====================================

The shard (synth_3, LANES = 2) was floorplanned and placed at SS with 5% OCV and 21 ps of
setup uncertainty, through the flow's stock stages and the project's hooks: the outline at
63% utilization, the scan swap of all 17,768 flip-flops after the floorplan, the 19 macros
by ``flow/scripts/shard_macros.tcl``, the pins by ``flow/scripts/shard_pins.tcl``, the grid
by ``flow/scripts/pdn.tcl``, timing-driven global placement, detailed placement and the
flow's placement repair. The run took 108 s of wall time on 8 threads, at 1.0 GB of peak
memory.

.. image:: fcor_shard_placed.png
   :width: 50%

The four sketch columns stand west of the back end: row 0 against the outer edge, rows 1
and 2 back to back, row 3 beside the back end, each pair's pin edges facing its channel.
The key table and the two context banks sit against the inner (east) edge with their pins
toward the back end. Each pin edge has a 3 um strip that placement fills only to half, for
the hold buffers to come (the dark bands). Macros sit on a 2.16 um lattice in y, which is
both the row grid and the M4 track grid, so the cut rows line up and the pins stay on
tracks in both orientations. Utilization went from 63% to 68% with the scan swap, 71% after
placement and 69% after repair. ``scripts/check_floorplan.py`` passes every floorplan item
(layers, macro orientation, grid, halos, pin edges, matching heights, clock pin, scan swap);
only the chains fail, since they are not stitched yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Cells
     - SLVT
   * - Global placement
     - -166.4
     - -43.0
     - 86,235
     - 7.2%
   * - Detailed placement
     - -165.3
     - -50.0
     - 86,281
     - 7.3%
   * - Placement repair
     - -80.9
     - -26.9
     - 84,446
     - 9.6%

The congestion estimate (a trial global route on M2 to M6) finds the shard routable: the
tightest tile asks for 119% of what detailed routing fills with ease and 5% of the die is
above 100%.

Before the lane buffer was rewritten (synth_2), the same flow gave -424 ps after detailed
placement (place_2), and -474 ps with the macro lattice and the hold strips (place_3), all
on paths from the lane buffers' read pointers. The spread between those two runs is the
placer's, not the floorplan's.

Bank read cycles
----------------

Read data is the worst slack from the macro's clock through ``rdata_out`` and the 4:1 bank
select into the next register. Read address is the worst slack into the read address and
enable pins. Figures after placement repair:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read data (ps)
     - Read address (ps)
   * - Sketch row 0, banks 0 to 3
     - 73.1, 88.9, 56.3, 55.9
     - 27.1, 20.9, 14.0, 18.1
   * - Sketch row 1, banks 0 to 3
     - 108.1, 105.7, 40.8, 30.7
     - 37.7, 26.5, 19.4, -4.1
   * - Sketch row 2, banks 0 to 3
     - 62.8, 83.9, 55.1, 62.8
     - 2.6, 17.4, 3.5, 34.5
   * - Sketch row 3, banks 0 to 3
     - 115.9, 118.4, 60.9, 41.7
     - 29.3, 14.7, 9.2, 16.1
   * - Context ways 0 and 1
     - 258.9, 238.8
     - 296.5, 475.0
   * - Key table
     - 298.1
     - 23.7

Every read cycle, with the bank select after the 240 ps clock to data, holds by at least
30 ps. The worst read address is -4.1 ps (row 1, bank 3).

Limiting paths
--------------

Of the 17 endpoints that miss after repair, the worst ten start at the chain inputs on the
west edge and end at registers of the hop, which sit near the back end on the east side:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Start
     - Logic, buffers, wire (ps)
     - Span (um)
   * - ``u_backend.u_alert_hop.out_data`` (6)
     - -80.9
     - ``alert_in_valid``
     - 135, 54, 44
     - 140
   * - ``u_backend.u_mgmt_hop.rsp_out_data``
     - -74.8
     - ``mgmt_rsp_in_valid``
     - 172, 0, 61
     - 128
   * - ``u_backend.u_alert_queue`` (2)
     - -70.6
     - ``alert_in_valid``
     - 145, 31, 33
     - 120
   * - Sketch rows, ``u_sketch.lk_valid`` (8)
     - -12.8
     - lane buffer head, row state
     - 400 to 500 of logic
     - 4 to 143

An input on the chain has 30% of the period (214 ps) from its pin to the hop's output
register. In ``fcor_alert_hop`` the raw ``alert_in_valid`` decides the grant, so it selects
and enables all 192 bits of ``out_data`` and, through ``own_take``, the alert queue's
pointers, and the raw ``alert_out_ready`` (east pin) drives the same load enable. The select
fans out to 192 multiplexers across the shard, which costs about 80 ps more than the budget.
The management hop has the same form on ``mgmt_rsp_in_valid``.

RTL changes that would close these paths, for the RTL owner:

- In the alert hop, take the merge select from registered state (the round-robin pointer
  and the skid buffer's valid) and load ``out_data`` whenever the output register is free,
  so the chain input only reaches a 2:1 multiplexer and ``out_valid``. The queue's take then
  follows the registered grant, not ``alert_in_valid``.
- Register ``alert_out_ready`` at the pin as a space flag (a second output entry absorbs
  the cycle), so the load enable does not start at a port.
- Do the same in the management hop for ``mgmt_rsp_in_valid``.
- The remaining sketch paths (``lk_valid`` and the row planning registers, 15 to 17 levels)
  are within 13 ps and can close in the tree and routing stages.

Unchecked
---------

Hold, the clock tree, routing and the shift mode were not part of this run. The scan chains
are not stitched. The top level was not placed, since it needs the shard's views.
