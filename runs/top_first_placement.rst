Top: first floorplan and placement
==================================

The top (synth_3, LANES = 2, the shard as a black box) was floorplanned and placed at full
size with its six shards as hardened blocks, at SS with 5% OCV and 21 ps of setup
uncertainty, with ideal clocks and parasitics estimated from the placement. The shards are
timed by trial views written from the placed, unrouted shard (place_4): a LEF abstract and
a Liberty view for each corner, each written in a session of its own from the functional
SDC without its ``set_driving_cell`` lines (``make shard-views``). These views have no clock
tree inside the shard and rest on the SRAMs' typical-only views, so every figure below is
an estimate.

.. image:: fcor_placed.png
   :width: 100%

.. image:: fcor_placed_center.png
   :width: 30%

Floorplan
---------

The die is the outline script's 1,005.8 x 204.9 um strip. The scripts find every object by
query: ``top_regions.tcl`` derives the regions from the outline, ``top_pins.tcl`` places
the pins, ``top_macros.tcl`` the shards, the blockages and the rows, ``top_pdn.tcl`` and
``top_bumps.tcl`` the grid.

.. list-table::
   :header-rows: 1

   * - Region
     - West to east (um)
     - Notes
   * - ``u_shard0`` to ``u_shard2``, R0
     - 1.488, 158.160, 314.880
     - 153.684 x 180.9 each, bottom at 12.0
   * - Center region
     - 471.564 to 534.252
     - 62.7 um wide, the top's own rows
   * - ``u_shard3`` to ``u_shard5``, MY
     - 537.252, 693.924, 850.644
     -
   * - Gaps between neighbouring shards
     - 2.988 to 3.036
     - the chain ports meet straight across on M4
   * - South and north channels
     - 12.0 and 12.0 high
     - full length, src bus north, dst bus south

Shard edges sit on the 0.048 um pitch of M4 and M5 (for the mirrored copies, offset by the
remainder of the shard's width), so every shard pin lands on a top track. Hard blockages
cover the shard band outside the center region, and the rows in that band keep only their
stretch over the center region, so no endcap or tap is left in a gap. The descriptor pins
(322) are on the north edge and the alert pins (194) on the south edge, both on M5 over the
center region (inside the middle third). The west pins go into the channels' heights,
because the shards block M1 to M6 and M7 runs north-south: register requests, the core
clock and reset north, the rest south. Signal routing is M2 to M7, and M8 and M9 carry only
power.

The grid has M1 and M2 rails, M5 and M6 straps at 10.8 um for the top's own rows, M7 straps
(0.544 um at 5.4 um) over the whole strip that land on every M6 supply pin of the shards,
M8 straps (1.6 um at 10.8 um), and M9 as bump pads: one 16 um patch of each rail every
50 um, in four rows, 80 pads a rail. The pads are the supply pins. The M9 straps between
the pads and their M8 vias are removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Cells
     - SLVT
     - Wall (s)
   * - Global placement
     - -236.7
     - -37.5
     - 52,842
     - 13.7%
     - 24
   * - Detailed placement
     - -197.4
     - -37.8
     - 53,646
     - 13.5%
     - 31
   * - Placement repair
     - +18.3
     - 0.0
     - 54,042
     - 14.7%
     - 45

Wall time is the flow up to that stage on 8 threads (the first run took 69 s, the load of
the machine differs), peak memory 1.0 GB. The target of -36 ps is met by 54 ps.

.. list-table::
   :header-rows: 1

   * - Area after repair
     - Rows (um2)
     - Cells (um2)
     - Utilization
   * - Center region, 62.7 x 180.9 um
     - 11,332
     - 7,081
     - 62.5%
   * - South channel
     - 9,555
     - 757
     - 7.9%
   * - North channel
     - 9,286
     - 821
     - 8.8%
   * - Top's own placeable area
     - 30,173
     - 8,659
     - 28.7%

Cell areas include taps. Over the channels and the center region together the top is at
29%, which says little, because the channels hold repeaters only. The center region alone
went from 66% after global placement to 62.5% after repair, close to the planned 63%.

Limiting paths
--------------

After repair the worst paths are the T2 hash (``u_ingress.head`` to ``u_steer.src_hash``
and ``dst_hash``, +18.3 ps) and the descriptor input into the epoch counter
(``desc_valid`` to ``u_regs.epoch_count``, +19.6 ps). The hash path is the key bit's
fan-out to the seed columns (a buffer), then an OR2, six XOR levels and a full adder used
as an XOR3, 640 ps in all. Before repair it was -237 ps, so repair bought most of this
stage with LVT (LVT rose from 2,900 to 12,400 cells). The hash has no margin left for
the clock tree and routing, so the RTL owner may want to split T2 (the AND terms and the
first XOR levels, then the rest in T3, one cycle of the three in the latency bound) or to
copy each key bit's register for each quarter of the seed columns.

The known RTL issue holds: ``desc_ready`` and ``alert_valid`` are their register ANDed with
the core reset synchronizer's output, through the synchronizer's bypass mux (an OA222).

.. code-block:: text

   u_core_reset.u_sync.u_stage2/QN   61.5   (DFFASRHQNx1)
   _48673_/Y                        130.6   (OA222x2, the bypass mux)
   _48676_/Y                        215.8   (AND2x4)
   output626/Y                      254.6   (BUFx3)
   desc_ready                       258.5   slack +114.5 against 320 ps outside
   alert_valid                      slack  +61.0 against 285 ps outside

Both meet with ideal clocks. After the tree the synchronizer's clock arrival and the port
registers' mean arrival will differ, and the interface asks for ``desc_ready`` from a
register, which a gate after the synchronizer is not. Registering the ready (and the
alert valid) with the reset folded into the register's own synchronous reset would fix
both, at one cycle of the reset's release.

Runs and fixes
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS after repair (ps)
     - Overflow (tracks)
   * - top_place_1
     - first run
     - -815.1
     -
   * - top_place_2
     - SDC read again after the scan swap; reset bound split
     - +19.7
     - 17,223
   * - top_place_3
     - one tie net for the end shards' outer inputs
     - +17.5
     - 17,271
   * - top_place_4
     - chain nets between shards left as wired
     - +18.3
     - 3,165

In the first run the scan swap rebuilt every flip-flop, and the exceptions that name
registers did not follow the new instances (``STA-3471``), so the flow placed without the
reset bounds, while the report, which reads the SDC afresh, found paths from
``reg_rst_n`` to ``u_reg_front.reg_ack_q`` at -815 ps and from ``core_rst_n`` to
``u_core_reset.shard_rst_n`` at -128 ps. Both run through the synchronizers' bypass muxes,
which synthesis merged into OA222 gates, so the timer cannot see that ``test_mode`` at 0
blocks them. The top's hook now reads the SDC again after the swap
(``top_scan_swap.tcl``), and the SDC bounds the reset ports at one core period only into
the synchronizers' clear pins, and at the register clock's period into data pins, with the
reason written beside it. The early sign-off run passed with both SDCs (11 exceptions, all
matching paths). With the bounds right, timing-driven placement and repair went to the
real paths, and the hash went from -144 ps to met.

A trial global route (M2 to M7, 0.25 adjustment) showed 17,223 tracks of overflow, almost
all over the shards, where only M7 (vertical) is free. Repair had buffered the alert and
management chain nets between neighbouring shards, and each buffer in a channel dragged
its net over a shard. The macro script now marks the 974 nets that join two shards as not
to be touched, and the overflow fell to 3,165 tracks (0.2% of the die above 100%). Sharing
one tie net for the end shards' outer inputs changed nothing, because repair still splits
it into a tie cell per pin.

Open
----

- The end shards' outer chain inputs (``alert_in_*`` and ``mgmt_rsp_in_*`` of ``u_shard0``
  and ``u_shard5``, about 230 pins each) are tied low by a tie cell for each pin, placed in
  a channel and wired over the shard. This is now the tightest area (270% near
  ``u_shard0``'s west edge). A strip of rows of about 4 um at each end of the strip, where
  the ties stand beside the pins, would clear it, and needs the outline script to leave
  that margin.
- The trial views carry no clock latency and no SRAM view beyond typical. The top must be
  placed again on the routed shard's views.
- Hold, the clock tree, routing and the shift mode were not run. The scan chains are not
  stitched. The IR drop of the bump pattern was not measured (the figure in the grid
  script is an estimate).
- The top's synthesis still reads the SDC with the old reset bound. The new bound is
  looser, so the netlist is unchanged in intent, but it should be synthesized again.
