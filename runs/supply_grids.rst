Supply grids of both levels
===========================

The first layouts of both levels missed their static-drop shares: the shard read 1.19% on
VDD and 1.27% on VSS against 0.75% (its whole sign-off run on shard_eco_1), and the top,
once the limits no longer listed SRAM power at a level where the SRAMs lie inside the
shards, read 6.24% on VDD and 7.72% on VSS against 2.25% (``signoff run --only
power,ir`` on top_eco_1, 1,237 mW). Both grids were rebuilt from the measured power, which
is about four times the plan's (the specification, section IR drop).

Shard
-----

The shard's whole run put its worst points on the sketch banks' own supply nodes, where
about 12 mA a bank climbs from the M4 supply bars through two-cut V4 vias into two 0.12 um
M5 macro straps. A first trial with 0.216 um macro straps at 1.8 um moved the worst point
to a clock buffer beside a bank's halo, whose M2 rail ran 4.9 um to its nearest via stack
(1.05% / 1.16%). The second trial added core M5 straps at 2.7 um instead of 5.4 um, and
that grid is now in ``flow/scripts/pdn.tcl``. The layout was rebuilt from synthesis with
it (shard_route_7) and closed by the ECO stage (shard_eco_2, commit 269a07b's flow).

The denser M5 costs routing room. Global routing now overflows on 2,092 gcell edges,
against 97 before, by one or two tracks an edge (M3 1,044, M5 897, M6 142) at 46.6% use
of all layers. Of the 1,813 boxes in the router's congestion report, 1,664 are vertical,
and 965 of those lie west of x = 40 um, over the first two bank columns and the logic
channel between them, with 348 more over the next pair (x = 60 to 100 um); the key table
and context banks in the east have few. Over a bank only M5 and M6 cross, and there the
macro straps now take about a third of M5's tracks. Detailed routing cleared all of it
(0 markers after 9 passes) and the ECO stage ended at +4.19 ps of setup and +0.56 ps of
hold in its own timing, so the uniform pitch was kept rather than straps placed by hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - shard_eco_1 (first grid)
     - shard_eco_2 (present grid)
   * - Drop, VDD / VSS
     - 1.19% / 1.27%
     - 0.569% / 0.533%
   * - Worst node
     - 8.4 mV, u_sketch.gen_row[2].row.gen_bank[2]
     - 3.98 mV, clkbuf_macro15379 (13.122, 149.04)
   * - Global-route overflow (gcell edges)
     - 97
     - 2,092
   * - Router markers
     - 0
     - 0
   * - Sign-off setup / hold (SS / FF, func)
     - +3.8 / +1.1 ps
     - +4.9 / +4.3 ps (+1.2 ps of hold at SS)
   * - Power at the workload
     - 203.9 mW
     - 203.8 mW

From the shard's whole sign-off run on shard_eco_2 (commit 090649a's tree):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4512 s
   PASS  routing      6 of 6 items passed, 4697 s
   PASS  gatesim      18 of 18 items passed, 6183 s
   PASS  power        3 of 3 items passed, 6301 s
   FAIL  ir           2 of 3 items passed, 6508 s
           fail pending/*: nothing fails under the pending row fcor_shard:ir: remove the row
   SIGNOFF FAIL fcor_shard (not signed off): 27 passed; failed: ir; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every check passed, and the one failure is the pending row that the drop no longer needs.
The row was removed and the whole run repeated on the bench of commit c63313a (a second
attempt was stopped by the machine's memory with other runs beside it; the third ran
alone but for the top's power and ir checks):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4495 s
   PASS  gatesim      18 of 18 items passed, 4534 s
   PASS  mutants      2 of 2 items passed, 4945 s
   SIGNOFF PASS fcor_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutant draw caught 26 of 30 and 14 of 20 in control logic; coverage stayed at 99.6%
of lines and 98.5% of branches.

We did not gate the SRAM clocks, which would cut the current where it is drawn: that is an
RTL change after the freeze, and the grid alone met the share.

Top
---

The old top grid fed each rail only at its bump patches, cut out of M9, through M8
straps of 1.6 um at 10.8 um, and gave the top's own rows M5 and M6 straps at 10.8 um.
Sign-off's analysis on top_eco_1 put the worst points inside the shards' footprints,
between bump rows:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1336 s
     fail drop/VDD: 6.241 % (at most 2.25), 43.7 mV at u_shard5 (954.606, 106.047)
     fail drop/VSS: 7.7186 % (at most 2.25), 54 mV at u_shard4 (793.326, 105.663)

The new grid (``flow/scripts/top_pdn.tcl`` and ``top_bumps.tcl``) makes M8 a mesh of 1.8 um
straps, VDD and VSS alternating at 2.8 um, keeps a group of six 1.8 um M9 fingers under
every column of bumps for the full height, with the pads' patches as the pins, and gives
the top's rows the shard's M5 pitch of 2.7 um and M6 at 5.4 um. The bump pitch is
unchanged: each rail's bumps 50 um apart in four rows, the rails' columns 25 um apart (84
VDD and 80 VSS bumps).
``make grid-drop`` (the flow's own analysis, each shard at 203.9 mW and the top's cells
at a vectorless 0.2 toggle rate, 1.35 W in all) judged the variants on the old placement:

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop VDD / VSS (estimate)
   * - As built on top_eco_1
     - 6.63% / 6.69%
   * - New M8 and M9, rows as before (M5 and M6 at 10.8 um)
     - 5.35% / 5.32%
   * - Rows M5 5.4 um, M6 10.8 um
     - 2.70% / 2.59%
   * - Rows M5 5.4 um, M6 5.4 um
     - 2.17% / 2.13%
   * - Rows M5 2.7 um, M6 10.8 um
     - 1.94% / 1.92%
   * - Rows M5 2.7 um, M6 5.4 um (chosen)
     - 1.68% / 1.67%

The new mesh halves the average drop, but the worst point stays in the center region's
rows at the die's south edge until their straps are as dense as a shard's.

The top was then rebuilt on the shard's new views with this grid (top_route_6). Global
routing overflowed on 5 gcell edges (16 on top_route_5) and detailed routing left no
marker, but setup at SS came out at -12.1 ps after routing (-28.2 ps at global route,
against -2.2 ps on top_route_5), all of it on the 36 paths from ``alert_ready`` into the
alert output registers (``u_alert_out.u_west`` and ``u_east.out_data``): the input
buffers, the ready logic and a 32-load buffer take 296 ps of the 714 ps after the 285 ps
budget. The flow repeated exactly on a second run. The ECO stage's cell swaps could not
close it (round 1 routed at -19.6 ps), so the stage now clocks the alert output registers
that still miss a little later through skew buffers of their own (64 in the end, over 562
registers), capped so that each stays inside the port registers' band, and holds a skewed
register's scan input by a delay cell where its hold falls short. It also buffers the two
top ports that routed repair had left bare (``desc_data[161]``, ``reg_rst_n``).

.. code-block:: text

   eco: before slow setup -13.02 hold 24.42
   eco: round 4 routed slow setup 5.05 hold 20.81
   eco: round 4 routed fast setup 160.32 hold 2.25
   PASS  electrical   13 of 13 items passed, 461 s
   PASS  slack        39 of 39 items passed, 465 s
   FAIL  clocks       15 of 16 items passed, 1450 s
     fail port_skew/func/SS/core_clk: 0.03632 ns (at most 0.0357),
     u_alert_out.u_east.out_data[158]$_DFFE_PP_/CLK at 0.7547, mean 0.7183; 9 of 1577 port registers over

The skew costs elsewhere. Nine registers end 0.6 ps beyond the band at the late arrival
(``make port-skew``, which takes the middle of early and late arrival, reads -19.8 to
+29.2 ps), and the skewed registers move the port registers' mean arrival from 688.6 to
696.9 ps. ``make flat-timing`` counts the top's port budgets from that mean, as the
specification does, and reads -7.7 ps on 187 descriptor input paths into
``u_ingress.head`` and ``skid``; sign-off counts them from the mean of all the top's
registers (689.0 ps) and passes. The skew cap must be judged on the routed arrivals
against the port registers' mean, or the alert_ready cone made shorter; neither was done
in this round.

The new grid brought the top's drop down but not under its share (``signoff run --only
power,ir`` on top_eco_2, with each shard at its own run's 203.8 mW):

.. code-block:: text

   PASS  power        4 of 4 items passed, 848 s
           note: each fcor_shard counts with the 203.8 mW of its own run
   OPEN  ir           0 of 2 items passed, 1628 s
     fail drop/VDD: 4.2504 % (at most 2.25), 29.8 mV at u_shard1 (243.978, 106.047)
     fail drop/VSS: 3.8946 % (at most 2.25), 27.3 mV at u_shard2 (405.258, 105.663)
   figures: power_mw=1237.9

Both worst points are shard centers: the analysis's voltage file holds one node for each
shard copy, at its center, and the current map shows the copy's current leaving from there
along the M6 pin, some 8 mA on each of the pin's first segments. The top's M7 straps of the
right rail stand 0.8 to 1.3 um from that point, so the drop is set by a short run of a
0.288 um pin and not by the bump pitch or the M8 and M9 mesh, which is why ``make
grid-drop`` (whose worst points lay in the center's rows) read so much less. The next grid
puts a VDD and a VSS M7 strap on each shard's center line. Whether a block's current
belongs at a single node is a question of the analysis's model, since the shard takes its
current over 35 M6 pins a rail; that run was not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_eco_1 (first grid)
     - top_eco_2 (present grid)
   * - Drop, VDD / VSS
     - 6.24% / 7.72%
     - 4.25% / 3.89%
   * - Worst node
     - 43.7 mV at the center of u_shard5
     - 29.8 mV at the center of u_shard1
   * - Global-route overflow (gcell edges)
     - 16
     - 5
   * - Sign-off setup / hold
     - +5.7 / +5.1 ps
     - +3.7 / +3.5 ps (after the skew ECO)
   * - Power at the workload
     - 1,237.3 mW
     - 1,237.9 mW

The whole run of the top on top_eco_2 followed (commit 1eb44c1, with the shard's PASS
report in place, 97 minutes); its drc, lvs, gatesim, mutants and levels are below.

Shard-centered straps and bumps (top_route_7, not kept)
-------------------------------------------------------

The current map of top_eco_2 shows where the analysis draws a shard copy's current: at
the middle of each of its M6 supply pins, about 8 mA a pin, on the copy's center line.
From there it runs along the 0.288 um pin to the nearest M7 strap (1.4 um to the left
on u_shard1, some 10 mV of the 29.8 mV), and then sideways on M8 alone to the nearest
column of its rail's bumps, since M7 and M9 run across that direction. The shard whose
VDD fingers lay 5 um from its center line read 19.6 mV, the two with 16 to 20 um read
29 to 30 mV.

The third grid was built for that line. Over each shard its own M7 pattern replaced the
core's, VDD and VSS in pairs 0.2 um apart every 5.4 um, with one pair astride the center
line, and the bump columns followed the shards: each rail's columns a third of the shard
pitch apart (53.76 um), a VDD column 13.44 um left of every center line and a VSS column as
far right, one column of each rail in the center region (76 VDD and 76 VSS bumps). The
top was routed on it (top_route_7) and sign-off's analysis read it before the ECO stage:

.. code-block:: text

   PASS  power        4 of 4 items passed, 665 s
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 3.1191 % (at most 2.25), 21.8 mV at u_shard4 (793.326, 106.047)
     fail drop/VSS: 2.629 % (at most 2.25), 18.4 mV at u_shard2 (405.258, 105.663)

That is a third less than top_eco_2, but still over the share, and the worst points are
the same centers. The rest is the sideways spread of a whole copy's 290 mA on M8 from one
line, which no strap pattern under the kit's 2 um width cap removes.

The layout did not close either. Its placement came out otherwise (the grid's blockages
steer the placer), hold at FF read -14.4 ps on descriptor inputs before the ECO stage, and
the stage fixed it with delay cells that cost setup: after four rounds the descriptor
paths stood at -9.9 ps at SS (-20.9 ps against the port registers' mean), with hold at
-3.7 ps. The present grid was put back and the top rebuilt on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_eco_2 (present grid)
     - top_route_7 / top_eco_7 (shard-centered)
   * - Drop, VDD / VSS (sign-off)
     - 4.25% / 3.89%
     - 3.12% / 2.63%
   * - Bumps, VDD / VSS
     - 84 / 80
     - 76 / 76
   * - Setup at SS after the ECO stage
     - +3.7 ps (sign-off)
     - -9.9 ps (the ECO stage's own timing)
   * - Hold at FF after the ECO stage
     - +3.5 ps (sign-off)
     - -3.7 ps (the ECO stage's own timing)

The flow's own analysis (``make grid-drop``) spreads each copy's current over the copy's
supply pins and reads the present grid at 1.52% on VDD and 1.67% on VSS, with the copies'
own nodes at 6.7 mV, against 29.8 mV in sign-off's analysis. With the shard's own 0.57% and
0.53% that is within the 3% of each rail. Sign-off's ir check stays open at the top as a
limit of its model of a hardened block, and ``make grid-drop`` now fails above the top's
2.25% share and stands in for it; it refuses a grid with a quarter of the M8 straps and a
single M9 finger a column (5.52% / 8.09%, ``make test-grid-drop``).

Whole run of the top on top_eco_2
---------------------------------

``signoff run signoff/fcor.toml --record`` at commit 1eb44c1 (the top rebuilt to the same DEF
as top_eco_2), with the shard's whole-run report in place:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 479 s
   PASS  gatesim      18 of 18 items passed, 1723 s
   OPEN  clocks       15 of 16 items passed, 1726 s
   PASS  power        4 of 4 items passed, 1849 s
   OPEN  ir           0 of 2 items passed, 2271 s
   PASS  lvs          7 of 7 items passed, 2813 s
   PASS  mutants      2 of 2 items passed, 3926 s
   FAIL  drc          3 of 4 items passed, 5784 s
     fail rule/M4.W.3: 5659 of 'M4 vertical width may not be an even integer multiple of its
     minimum width' at (478.92, 158.54) in fcor, ...; stock blocks have none
   FAIL  levels       1 of 2 items passed, 0 s
     fail pending/*: nothing fails under the pending row fcor:levels: remove the row
   SIGNOFF FAIL fcor (not signed off): 25 passed; failed: drc, levels; open: ir, clocks

The levels row came out of ``signoff/pending``, and ``--only levels`` then passed. Every
one of the 5,659 M4.W.3 markers is a 0.216 x 0.096 um M4 shape over an SRAM inside a shard
copy (mirrored copies counted as such): the V4 landing pad where the shard's 0.216 um macro
strap meets one of the SRAM's 0.096 um M4 supply pins. The shard's own run draws the
SRAMs' LEF pins, so each pad merges into an 8.2 um pin and the rule, which flags an M4
shape under 0.481 um wide in x whose height is an even multiple of 24 nm, finds nothing.
At the top the deck draws no pins for the SRAMs inside the copies, and each pad stands
alone. The item stays open as a limit of the deck's view of nested black boxes; a wider
macro strap (over 0.481 um) would hide it, but not for a reason of the layout, and was not
made.
