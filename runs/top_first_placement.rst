Top: first floorplan and placement
==================================

The top (synth_3, LANES = 2, the shard as a black box) was floorplanned and placed at full
size with its six shards as hardened blocks, at SS with 5% OCV and 21 ps of setup
uncertainty, with ideal clocks and parasitics estimated from the placement. The shards are
timed by trial views written from the placed, unrouted shard: a LEF abstract and a Liberty
view for each corner, each written in a session of its own from the functional SDC without
its ``set_driving_cell`` lines (``make shard-views``). These views have no clock tree inside
the shard and rest on the SRAMs' typical-only views, so every figure below is an estimate.

The shard was placed again while this work went on (new RTL of the alert and management
hops, and its scan chains stitched), and the views were written again from that placement.
Runs top_place_1 to top_place_4 use the views of the first shard placement (place_4),
top_place_5 to top_place_8 those of the second.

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
   * - West end strip
     - 1.296 to 2.812
     - rows for the tie cells of ``u_shard0``'s outer inputs
   * - ``u_shard0`` to ``u_shard2``, R0
     - 3.312, 159.360, 315.456
     - 153.684 x 180.9 each, bottom at 12.0
   * - Center region
     - 471.541 to 534.227
     - 62.7 um wide, the top's own rows
   * - ``u_shard3`` to ``u_shard5``, MY
     - 536.628, 692.724, 848.820
     -
   * - East end strip
     - 1,003.0 to 1,004.5
     - rows for the tie cells of ``u_shard5``'s outer inputs
   * - Gaps between neighbours
     - 2.36 to 2.41
     - the chain ports meet straight across on M4
   * - South and north channels
     - 12.0 and 12.0 high
     - full length, src bus north, dst bus south

Shard edges sit on the 0.048 um pitch of M4 and M5 (for the mirrored copies, offset by the
remainder of the shard's width), so every shard pin lands on a top track. Hard blockages
cover the shard band between the end strips and the center region, and the rows in that
band keep only their stretches over the center region and the end strips, so no endcap or
tap is left in a gap. The 949 nets that join two abutting shards across a gap are marked
not to be touched. The descriptor pins (322) are on the north edge and the alert pins (194)
on the south edge, both on M5 over the center region (inside the middle third). The west
pins go into the channels' heights, because the shards block M1 to M6 and M7 runs
north-south: register requests, the core clock and reset north, the rest south. Signal
routing is M2 to M7, and M8 and M9 carry only power.

The grid has M1 and M2 rails, M5 and M6 straps at 10.8 um for the top's own rows, M7 straps
(0.544 um at 5.4 um) over the whole strip that land on every M6 supply pin of the shards
(12,298 M6 to M7 vias), M8 straps (1.6 um at 10.8 um), and M9 as bump pads: one 16 um
patch of each rail every 50 um, in four rows, 80 pads a rail. The pads are the supply pins.
The M9 straps between the pads and their M8 vias are removed.

Results
-------

Final run (top_place_8, the committed settings, scan chains stitched by the flow's hook):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Cells
     - SLVT
     - Wall (s)
   * - Global placement
     - -993.0
     - -35.4
     - 53,198
     - 13.4%
     - 51
   * - Detailed placement
     - -421.5
     - -30.0
     - 53,822
     - 13.2%
     - 70
   * - Placement repair
     - -192.6
     - -9.1
     - 52,893
     - 13.1%
     - 91

Wall time is the flow up to that stage on 8 threads, peak memory 0.9 GB. A repeat with the
same settings (top_place_9) gave -189.0 ps and -7.7 ns after repair. The target of -36 ps
is missed. On the first shard views and without scan stitching, top_place_4 reached
+18.3 ps (TNS 0) after repair, from -236.7 ps at global placement and -197.4 ps at
detailed placement.

.. list-table::
   :header-rows: 1

   * - Area after repair
     - Rows (um2)
     - Cells (um2)
     - Utilization
   * - Center region, 62.7 x 180.9 um
     - 11,332
     - 7,234
     - 63.8%
   * - South channel
     - 9,559
     - 732
     - 7.7%
   * - North channel
     - 9,290
     - 708
     - 7.6%
   * - End strips
     - 528
     - 99
     - 18.8%
   * - Top's own placeable area
     - 30,709
     - 8,773
     - 28.6%

Cell areas include taps. Over all of the top's rows it is at 29%, which says little,
because the channels hold repeaters only. The center region alone is at 64%, close to the
planned 63%.

A trial global route (M2 to M7, 0.25 adjustment) of the final placement has no overflow,
and its tightest area asks for 99% of what detailed routing fills.

Limiting paths
--------------

.. list-table::
   :header-rows: 1

   * - Endpoints (top_place_8)
     - Count
     - Worst (ps)
   * - ``scan_out`` ports
     - 8
     - -192.6
   * - ``u_steer.src_hash``, T2 hash
     - 56
     - -188.5
   * - ``u_steer.dst_hash``, T2 hash
     - 54
     - -134.1
   * - ``u_ingress.head``, T1 skid buffer
     - 12
     - -70.8
   * - ``u_ingress.desc_ready_q``
     - 1
     - -61.0
   * - ``u_regs.epoch_count``
     - 6
     - -57.0
   * - Shard lane inputs (end shards)
     - 8
     - -51.5

The scan chains end in the top's segment in the center, and the scan ports stand on the
west edge, about 470 um away, with 320 ps outside in the functional mode. Repair goes by
the worst end, and these ends, which it cannot close, hold it off the hash. In top_place_4
the hash met after repair. The chains should end on a flip-flop at the west end of a
channel.

The hash path is the key bit's fan-out to the seed columns (a buffer), then an OR2, six
XOR levels and a full adder used as an XOR3, about 640 ps when it met. The center region is
tall and narrow (62.7 x 180.9 um), so each key bit and each seed column spans most of its
height. Splitting T2 (the AND terms and the first XOR levels, then the rest in T3, with one
of the three spare cycles of the latency bound) or copying each key bit's register for each
quarter of the seed columns would give it margin for the clock tree and routing.

In the RTL of the east half, the scan chain runs ``u_shard3``, ``u_shard4``, ``u_shard5``.
Mirrored, each of these shards has its scan output on its inner edge and its scan input on
its outer edge, so those hops cross a whole shard (310 um) through a channel instead of
abutting. The east half should be chained ``u_shard5``, ``u_shard4``, ``u_shard3``.

The known RTL issue holds: ``desc_ready`` and ``alert_valid`` are their register ANDed with
the core reset synchronizer's output, through the synchronizer's bypass mux (an OA222).

.. code-block:: text

   u_core_reset.u_sync.u_stage2/QN   61.5   (DFFASRHQNx1)
   _48673_/Y                        130.6   (OA222x2, the bypass mux)
   _48676_/Y                        215.8   (AND2x4)
   output626/Y                      254.6   (BUFx3)
   desc_ready                       258.5   slack +114.5 against 320 ps outside (top_place_4)

In top_place_8 ``desc_ready`` has +51.1 ps and ``alert_valid`` +33.4 ps, with ideal clocks.
After the tree the synchronizer's clock arrival and the port registers' mean arrival will
differ, and the interface asks for ``desc_ready`` from a register, which a gate after the
synchronizer is not. Registering the ready (and the alert valid) with the reset folded
into the register's own synchronous reset would fix both, at one cycle of the reset's
release.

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
   * - top_place_5
     - end strips; new shard views; scan stitched
     - -496.1
     -
   * - top_place_6
     - as top_place_5 without stitching
     - -553.9
     - 2
   * - top_place_7
     - only abutting chain nets left as wired
     - -466.6
     - 2
   * - top_place_8
     - as top_place_7 with stitching
     - -192.6
     - 0

In the first run the scan swap rebuilt every flip-flop, and the exceptions that name
registers did not follow the new instances, so the flow placed without the reset bounds,
while the report, which reads the SDC afresh, found paths from ``reg_rst_n`` to
``u_reg_front.reg_ack_q`` at -815 ps and from ``core_rst_n`` to
``u_core_reset.shard_rst_n`` at -128 ps. Both run through the synchronizers' bypass muxes,
which synthesis merged into OA222 gates, so the timer cannot see that ``test_mode`` at 0
blocks them. The top's hook now reads the SDC again after the swap
(``top_scan_swap.tcl``), and the SDC bounds the reset ports at one core period only into
the synchronizers' clear pins, and at the register clock's period into data pins, with the
reason written beside it. The early sign-off run passed with both SDCs. Synthesis with the
new SDC gave the same netlist (44,038 cells against 44,044). With the bounds right,
placement and repair went to the real paths, and the hash went from -144 ps to met.

The trial global route of top_place_2 showed 17,223 tracks of overflow, almost all over the
shards, where only M7 (vertical) is free. Repair had buffered the alert and management
chain nets between neighbouring shards, and each buffer in a channel dragged its net over a
shard. Leaving those nets as wired cut the overflow to 3,165 (top_place_4). The rest sat at
the strip's ends: the end shards' outer chain inputs (``alert_in_*`` and ``mgmt_rsp_in_*``,
about 230 pins each) are tied low, and their tie cells stood in the channels and wired
every pin over the shard. Keeping the synthesized tie net (top_place_3) changed nothing,
because repair splits it again. The end strips, 1.5 um of rows beside each end shard's
outer edge, now hold those tie cells, and the gaps give up the width (2.4 um instead of
3 um). The overflow fell to 2 tracks. Leaving as wired only the nets whose pins face each
other across a gap let repair buffer the east half's scan hops through the channels
(top_place_7).

Early sign-off
--------------

``signoff run signoff/fcor.toml --early`` on the final placement: lock, placement (taps of
all 52,893 cells), exceptions (11, each matching paths), constrained and sdc pass, 51,876
timed endpoints, SIGNOFF PARTIAL. The flow's DEF of a stitched placement holds a SCANCHAINS
section that OpenROAD's DEF reader stops on (``basic_string: construction from null is not
valid``), so the run and the pictures read a copy of the DEF without that section.

Open
----

- The target of -36 ps is missed by the scan ports and the hash, as above.
- The DEF's SCANCHAINS section must be readable by OpenROAD, or sign-off cannot read the
  stitched top (and the picture target fails).
- The chain nets between shards show slew up to 465 ps at the inputs of the trial views:
  ``alert_in_data`` presents 19 fF (no buffer at the pin) to a neighbour's output sized for
  the 5 fF of the shard's SDC. The shard's boundary (input buffers at the chain pins, or a
  load on the chain outputs that matches them) is for the shard's owner.
- The trial views carry no clock latency and no SRAM view beyond typical. The top must be
  placed again on the routed shard's views.
- Hold, the clock tree, routing and the shift mode were not run. The IR drop of the bump
  pattern was not measured (the figure in the grid script is an estimate).
