First layout pass: clock trees, routing, GDS and sign-off of both levels
========================================================================

Both levels were taken from placement through the clock tree, global and detailed routing,
the routed repair, fill and the GDS merge, and then judged by the sign-off tool. The shard
was routed six times and the top four times in this pass; each run below changed one thing
for a cause found in the reports. The figures of the final runs are in the tables, and
``runs.csv`` has a line for each stage that decided something.

Flow
----

Behind the tree, setup is repaired at SS and hold at FF, with the constraints read again so
that the port budgets count from the tree's mean arrival. The SRAM clock pins are taken off
the clock net while the tree is built, and each SRAM then gets a buffer of its own beside the
register leaf nearest to it, on the same net and of the same cell, so that its clock arrives
with the registers around it. After detailed routing the router repairs setup and hold on
extracted parasitics, routing and extracting again after each round.

The shard's views for the top are written from the routed shard with its extracted
parasitics, each corner in a session of its own. The first top tree was built against trial
views of the placed shard, whose ``core_clk`` pin carried the whole untreed clock net
(7.8 pF). That tree had 3.0 to 4.4 ns of insertion and 10 ns edges at some registers. From
the routed views the pin has 2.7 fF and an insertion of 320 ps at SS, and the top's tree
came out at 0.5 to 0.85 ns.

Shard
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - shard_route_1
     - first route
     - 12 router markers (M1 to M3 spacing between the obstructions of banks of rows 1
       and 2, 10 nm apart); sign-off timing: setup -1.6 ps, hold -11.8 ps
   * - shard_route_2
     - banks of rows 1 and 2 one site apart
     - no router markers; flow setup -8.2 ps, 93 hold misses
   * - shard_route_3
     - routed repair after detailed routing
     - flow hold from -6.3 to +0.8 ps in one round
   * - shard_route_4
     - a buffer on every data port, kept through the repairs
     - sign-off's electrical check passes (7 chain inputs met logic unbuffered before)
   * - shard_route_5
     - fillers under the half-density strips beside the macro pin edges
     - every n-well reaches a tap (414 row pairs did not); sign-off lvs passes
   * - shard_route_6
     - port buffers only where a port meets logic (5 ports, not 467)
     - final; figures below

The final shard (shard_route_6, from the flow of commit df8d12f; the shard's RTL did not
change in this pass):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cells, taps and fill aside
     - 103,312 (15,140 um2)
     - ``make check-utilization``
   * - Utilization of the core less macros and halos
     - 68.8% (72.4% with the macros over the core)
     - ``make check-utilization``
   * - SLVT share
     - 10.1%
     - ``make check-cell-mix-layout``
   * - Global route overflow
     - 97 gcell edges (at most 2 tracks), none left after detailed routing
     - flow log, stage 5_1
   * - Router markers after detailed routing
     - 0
     - flow log, stage 5_2
   * - Signal wire length
     - 770,662 um
     - flow log, stage 5_2
   * - Clock tree, ``core_clk``
     - 292 to 302 ps of insertion at the tree (estimate), 1,197 buffers
     - flow log, stage 4_1
   * - Port registers' mean insertion, spread
     - 281.5 ps at SS (-8.4 to +13.6 ps), 172.5 ps at FF
     - ``make port-skew``
   * - Flow timing after the routed repair
     - setup -4.8 ps (TNS -12.9 ps), hold -1.1 ps
     - flow's final report
   * - Sign-off timing
     - setup -5.3 ps on 17 endpoints (``src_row`` into the pin registers), hold -0.1 ps on 1 endpoint at FF; electrical: ``dst_valid`` meets logic with no buffer
     - ``signoff run ... --only parasitics,slack,electrical,clocks``
   * - Bank read cycles at SS (rebank record)
     - worst read data +32.2 ps, worst read address +1.2 ps, all 19 macros positive
     - ``make rebank-record``, ``runs/rebank_record.txt``
   * - Equivalence of the routed netlist with the RTL
     - proved (scan_en and test_mode held at 0)
     - ``make equiv-shard``

The sign-off tool's whole run judged the shard one layout earlier (shard_route_5, which
had 467 port buffers where the final has 5). It passed lock, placement, size, design,
structure, grid, macros, crossings, bench, equiv, coverage, rtl, lvs, electrical,
parasitics, corners, drc and power; it failed slack (setup -16.2 ps on 14 endpoints, all
chain inputs of the management hop through its merge and a hold buffer; hold -1.2 ps on
3 endpoints at FF), gatesim and the shard's own mutant draw (22 of 30, 9 of 20 in control
logic). Its routing check was stopped by the machine's memory limit, and the timing audit
(sdc, exceptions, constrained, clocks) had not finished after 60 minutes, both while
other runs shared the machine; the same audit passed on the placed shard with
``--early``. The ir check had not reported when this record was written. Excerpt::

    FAIL  slack        33 of 36 items passed
          fail setup/func/SS: -0.016233 ns, mgmt_rsp_in_data[28] to u_backend.u_mgmt_hop.rsp_out_data[28]
          fail hold/func/FF: -0.001213 ns, src_key[92] to u_sketch.src_pin[182]
    PASS  lvs           7 of 7 items passed
    PASS  drc           3 of 3 items passed
    FAIL  gatesim       0 of 16 items passed
          fail final/test=workload: fails from seed2, ones: Assertion failed in
          fcor_tb.dut.u_dispatch.g_two_lanes.g_shard[0].src_credit_limit

The gatesim failures all come at time 0 of the all-ones and seed-2 starts, before the
bench's first reset: the top's credit-count assertions are disabled by the synchronized
reset, which such a start leaves released, and the random credit counts break them. The
other starts pass through to the checks of every run.


Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top_route_1
     - first route, on the routed shard's views
     - flow setup -31 ps at the routed repair; paths from ``desc_valid`` into the ingress
       load enables and from ``alert_ready`` into the alert counter
   * - top_route_2
     - the tree from BUFx8 to BUFx16f only; ``desc_valid`` out of the ingress load
       enables and the accepted and tick counters
     - sign-off: setup -26.5 ps on 463 endpoints (``alert_ready`` into the alert counter);
       in shift, hold -385 ps on 53 chain hops from ``reg_clk`` to ``core_clk`` flops and
       -1.8 ns from ``reg_rst_n`` to ``reg_ack``
   * - top_route_3
     - taken alerts counted a cycle late; a chain's receivers kept inside their clock's part;
       resets held released in shift
     - discarded: the tree was built from the unrepaired placement (a copied database
       older than the flow's own copy), setup -46.7 ps
   * - top_route_4
     - the same from the repaired placement
     - final; figures below

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die
     - 1,037.334 x 211.380 um, six shards in a row
     - ``make check-top-floorplan``
   * - Utilization of the center region
     - 69.5%
     - ``make check-utilization``
   * - SLVT share
     - 10.9%
     - ``make check-cell-mix-layout``
   * - Channels
     - north and south 12.000 um, gaps 2.364 to 2.412 um
     - ``make check-channels``
   * - Global route overflow
     - 10 gcell edges (at most 2 tracks), none left after detailed routing
     - flow log, stage 5_1
   * - Router markers after detailed routing
     - 0
     - flow log, stage 5_2
   * - Clock trees
     - ``core_clk`` 439 to 770 ps at the tree (the shards' pins with their 282 ps inside),
       ``reg_clk`` 546 ps
     - flow log, stage 4_1
   * - Port registers' mean insertion, spread
     - 683 ps at SS (-8.9 to +9.8 ps), 433 ps at FF
     - ``make port-skew``
   * - Flow timing after the routed repair
     - setup -3.5 ps (TNS -94.7 ps), hold +2.9 ps
     - flow's final report
   * - Flat timing, both levels' routed netlists with each copy's parasitics
     - setup +1.2 ps at SS (no endpoint fails), hold -3.8 ps at FF on 3 endpoints
       (``desc_data`` into the ingress registers)
     - ``make flat-timing``
   * - Sign-off
     - see below
     - ``signoff run signoff/fcor.toml -j 4``

The sign-off tool's whole run of the top (top_route_4, with the shards as blocks through
their routed views and GDS) passed lock, size, placement, design, equiv, grid, macros,
rtl, coverage, bench, parasitics, electrical, corners, lvs and routing. Excerpt::

    FAIL  slack        35 of 39 items passed
          fail setup/func/SS: -0.006502 ns, desc_data[220] to u_ingress.head[133];
               36 of 28123 endpoints miss, by 0.07016 ns in all
          fail hold/shift/SS: -0.14596 ns, u_reg_front.xfer_req to u_regs.u_req_sync.meta/D;
               12 of 28169 endpoints miss
    ERROR power        power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
                       with a power above zero
    PASS  lvs           7 of 7 items passed
    PASS  routing       6 of 6 items passed

Two of its failures were mended in the configuration after the run and checked again
with ``--only``: the reserved descriptor bits (319 to 312) are allowed as unread inputs
(structure passes), and the chain-end entry of the crossings list takes every register-port
flip-flop (crossings passes, 8 of 8). The shift-mode hold misses are the crossings from
``reg_clk`` into ``core_clk`` D inputs, which scan_en leaves dead while shifting; an
exception that bounded them without a hold check matched no path in the sign-off tool's
audit of the placed top, so it was taken out again and they stay open. The power and
ir checks stop on the specification's power table, which gives macro power for the SRAMs
although at the top they lie inside the shards; the flow's own grid analysis stands in
and reads 5.7% of drop on both rails at SS, with the vectorless power of the top's own
cells (107 mW, shards left out) fed at the M9 bump patches.
Its gatesim check failed from every start at time 0, before the bench's first reset, on
the shard management hop's assertions, for the same cause as the shard's (the assertions'
disable reads an internal reset that a random start leaves released). Its timing audit
passed sdc, constrained and clocks (the port registers within their spread at every
corner) and failed exceptions on the three D-pin crossing bounds that were then taken out;
the audit of the placed top with ``--early`` passes all three after that. Its mutants and
drc checks had not reported when this record was written.

Flat timing counts the port budgets from the mean arrival of every ``core_clk`` register,
shards included, where the top's own sign-off counts them from the top's registers alone,
so its three port hold misses are read against a mean that lies some ps away.


What failed or was not run
--------------------------

* Shard: setup -5.3 ps on 17 endpoints and hold -0.1 ps on one, and ``dst_valid`` without
  a port buffer, in the final layout. The port buffers that the floorplan placed are not
  kept from later repairs; only those put back after the tree are. No ECO stage on the
  routed database has been written.
* Shard: static drop 1.19% (VDD) and 1.27% (VSS) against 0.75%, at the workload's 204 mW,
  worst at the sketch bank of row 2, column 2. The M5 and M6 straps need a denser pitch.
* Shard: gate-level runs fail at time 0 from the all-ones and seed-2 starts, where the
  top's credit-count assertions are live before the bench's first reset.
* Shard: its own mutant draw catches 22 of 30 (9 of 20 in control logic).
* Shard: the routing check and the timing audit did not complete in the whole run (memory
  and time, with other runs on the machine).
* Top: setup -6.5 ps on 36 ingress endpoints, shift hold -146 ps on the dead D-pin
  crossings, gate-level runs stopped at time 0 by the shard's assertions, and power and
  ir stopped on the power table.
* No whole run was made with ``--record``, so ``runs/signoff.csv`` is missing.
* Flat timing shows three port hold misses of up to 3.8 ps, read against the mean of all
  registers; the top's own timing reads the ports against its own registers.


Second round of sign-off runs
-----------------------------

The shard's whole run on shard_route_6 (commit db46d94 for the bench, the layout unchanged)
completed every check in 80 minutes with nothing else on the machine. Routing (no router
marker), drc, sdc, exceptions, constrained and clocks now pass, and the run wrote the
shard's figures to ``runs/signoff.csv``. It still fails slack, gatesim, mutants, ir and
electrical:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.005302 ns, src_row[13] to u_sketch.src_pin[16]; 17 of 41960 endpoints
   OPEN  gatesim      14 of 16 items passed; dr4_dr6_epochs fails from seed2 on both netlists
   OPEN  mutants      21 of 30 caught, control 9 of 20
   OPEN  ir           drop/VDD 1.1937 %, drop/VSS 1.2726 % (at most 0.75)
   OPEN  electrical   port_buffers: dst_valid meets logic with no buffer

The gate-level runs had stopped at time 0 because the reset pipeline behind the core
synchronizer clears on a clock edge, and a random start leaves the registers that the
assertions read released until then. The bench now switches the assertions on once
core_rst_n has been low at eight rising edges. The epoch test that this uncovered fails
from the seed-2 start on the RTL as well (the first descriptor of the new epoch is accepted
one cycle before the expiry), so its cause is in the RTL's reset coverage or in the bench,
not in the netlists.

The top's drc check, run alone on top_route_4 (77 minutes, 458 of 2288 windows), found one
rule broken: M9.W.5, the 2 um maximum width of M9, at every bump patch, since the straps
under the bump rows were 16 um wide. The straps are now six fingers of 1.8 um at 1 um
spacing over the same 16 um (top_route_5). A probe with the deck's M8, V8 and M9 rules on
the whole GDS found 164 markers on top_route_4 and none on top_route_5. On top_route_5 the
utilization, channel, SLVT (10.8%) and floorplan scripts pass; its placement differs from
top_route_4, and its timing has been read only by the flow's own final report (worst setup
+4.9 ps). In shift mode the crossings from reg_clk into scan flip-flops' D pins, which
carry nothing while scan_en selects SI, are now bounded instead of checked for hold; on
top_route_4 the worst shift hold at FF went from -146 ps to +2.9 ps in an own timing
session with the new constraints.


Third round: ECO stages and the bench's random starts
------------------------------------------------------

The bench gained a ``sweep`` run and more reset rounds, which lifted the mutant draws to
their bars: the top catches 26 of 30 (16 of 20 in control logic) and the shard 27 of 30
(14 of 20), both in ``--only`` runs on commit 8ba2406.

The top's whole run on top_route_5 (125 minutes, with the shard's function checks beside
it) passed 24 checks, drc among them, so the slotted M9 straps hold. It left setup at
-0.29 ps on two ingress endpoints, the gate-level runs of two tests from the seed-2 start,
power and ir (the power table's SRAM entries, below), and ``levels``, which fails while the
shard is not signed off.

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.00029 ns, desc_data[238] to u_ingress.head[151]; 2 of 28123 endpoints
   OPEN  gatesim      14 of 18; dr4_dr6_epochs and sweep fail from seed2 on both netlists
   PASS  drc          3 of 3 items passed, 7499 s
   PASS  lvs          7 of 7 items passed, 2850 s

Both gate-level misses came from the bench, not the design. The epoch test took the first
probe key whose row-0 counter read 1 as the first descriptor of the new epoch, but the
probe could share that counter with keys counted before the tick, so a probe before the
tick could read 1 as well. In a trace of the seed-2 run the design's timer expired exactly
5 + n x EPOCH_LEN cycles after the core reset, as the specification asks. Probes now share no counter with
earlier traffic and must equal the reference; a copy of the epoch timer one cycle early
and one cycle late each fails the test. The sweep run placed its key pairs on words whose
other counters the key-table keys had already raised, so a pair key could look up in a
random set and leave an eviction that the reference cannot decide. It now takes only
words whose other counters are empty, and the filler keys of two epoch-test cases stay
below the threshold. All nine runs then pass on the top-level RTL from a zero start, an
all-ones start and random starts 1 to 3 (45 runs, the simulator of the sign-off bench).

The shard's last misses were on port paths, where the budget window is narrow and hold
buffers sit on the setup side. A scripted ECO stage (``make eco-shard``,
``flow/scripts/eco.tcl``) works on the routed database: it swaps the Vt and size of cells
on paths under 5 ps of setup or 4.5 ps of hold, puts back a buffer on any port that meets
logic (``dst_valid`` had lost its own to repair after the tree), routes the changed nets
again, extracts and times each corner in a session of its own, and repeats up to three
rounds. The place and route engine's extraction gave the same SPEF with and without the
cut resistances that sign-off sets, and read single port paths up to 7 ps away from it,
so the rounds extract a DEF in OpenROAD instead (``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - Shard, sign-off
     - shard_route_6
     - after the ECO stage (three rounds)
   * - Setup, func at SS
     - -5.3 ps, 17 endpoints
     - +3.8 ps
   * - Hold, func and shift at FF
     - -0.1 ps, 1 endpoint
     - +1.1 ps
   * - Ports meeting logic with no buffer
     - 1 (``dst_valid``)
     - 0
   * - Router markers, opens, shorts
     - 0
     - 0

The three rounds changed 214, 100 and 4 cells and routed 441, 209 and 8 nets again; the
stage took 14 minutes with the final report and GDS merge.

With the ECO'd shard's views the top read -1.6 ps of setup at SS and -1.4 ps of hold at
FF at its own port registers. The same stage on the top (``make eco-top``, the flow's port
buffers kept) changed 160 and then 14 cells in two rounds and stopped at +4.7 ps setup and
+3.7 ps hold in its own timing, 11 minutes in all. The top's GDS now merges the ECO'd shard.

The shard's whole run on its ECO'd layout (commit 5d1a006, 95 minutes beside the top's
checks) passed 26 checks and recorded its figures in ``runs/signoff.csv``; only the static
drop is open. The top's run of every check but drc, power and ir on its ECO'd layout
(commit d8e1871) passed timing, LVS, routing and the gate-level runs of both netlists from
every start; its mutant draw fell to 25 of 30 with the bench fix above.

.. code-block:: text

   fcor_shard  SIGNOFF OPEN (not signed off): 26 passed; open: ir
   fcor_shard  PASS  slack    setup/func/SS +0.003806 ns, hold/func/FF +0.001062 ns
   fcor_shard  PASS  gatesim  18 of 18 items
   fcor_shard  PASS  drc      3 of 3 items
   fcor_shard  OPEN  ir       drop/VDD 1.1937 %, drop/VSS 1.2726 % (at most 0.75)
   fcor        PASS  slack    setup/func/SS +0.005739 ns, hold/func/FF +0.005131 ns
   fcor        PASS  gatesim  18 of 18 items (the pending row had nothing left under it)
   fcor        PASS  lvs      7 of 7 items
   fcor        FAIL  mutants  all: 25 of 30 caught (at least 85 %); control 16 of 20

Not repeated after the ECO stages: the top's drc (passed on top_route_5 before them), and
power and ir at the top, which stop on the power table. The figures of the top in
``runs/signoff.csv`` are those of its whole run on top_route_5 before its ECO stage.



Fourth round: the top's drc after its ECO stage, a mutant answered, the shard's drop traced
--------------------------------------------------------------------------------------------

The top's drc check, run alone on its ECO'd layout (``signoff run --only drc``, the layout
of commit f61c3cc, 101 minutes beside other runs), passed: the deck ran its 258 rules on
458 of the die's 2288 windows and found no violation outside the rules that stock blocks
break too; no wire, via, pin or cell of the database is missing from the GDS. With it,
every check of the ECO'd top has passed except power and ir, which stop on the power table.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6058 s
         note: the deck ran on 458 of the die's 2288 windows; --seed draws others

The top's mutant draw had one survivor under its bar: bit 10 of a sketch row's one-hot
write-high mask stuck at 1, in shard 1, row 2. The epoch test's tag writers, which update
a word in bank 0 right after an expiry so that a faulty mask marks a probe's word current
and the sweep skips it, went in as destinations only, so they reached lane 1 and never
lane 0. Each writer now goes in once as the destination beside the next shard's writer as
the source (commit fe00731). The top's ``--only`` run of lock, design, bench, coverage and
mutants on that tree catches 26 of 30 (16 of 20 in control logic), at the bar; bench 13 of
13, coverage passes; the shard's function run on the same bench passes bench and coverage.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 533 s
   PASS  coverage     3 of 3 items passed, 750 s
   FAIL  mutants      2 of 3 items passed, 2389 s
         fail pending/*: nothing fails under the pending row fcor:mutants: remove the row

The pending row was removed after that run.

The shard's static drop (1.19% on VDD, 1.27% on VSS, the shard's whole run on its ECO'd
layout) was traced in that run's ir report and current map. The mean drop over the shard
is 0.42 mV; the worst points are the sketch banks' own supply nodes (8.4 mV at
u_sketch.gen_row[2].row.gen_bank[2]). The 19 SRAMs draw 164 mW of the workload's 204 mW:
a sketch bank takes 8.8 mW, the clock-pin energy of its Liberty on both clocks every cycle
and the power table's 1.1 mW. About 12 mA a bank climbs from the M4 supply bars through
two-cut V4 vias (0.3 to 0.6 mA each) into the macro grid's two 0.12 um M5 straps over
the bank and on to M6. The next shard floorplan needs more cuts there: wider or denser M5
straps in the macro grid.

A trial of that change was run in a scratch build of commit 9df2b5f with one edit, not
committed: the macro grid's M5 straps 0.216 um wide at a 1.8 um pitch (0.12 um at 2.7 um
in ``flow/scripts/pdn.tcl``), synthesis to the ECO stage as ``make`` runs it, then
``signoff run --only ir`` on the result. Global routing ended with 298 overflowing gcell
edges (97 on shard_route_6), detailed routing with no marker, and the ECO stage with
-0.99 ps of setup and -0.49 ps of hold in its own timing. The drop fell only to 1.05% on
VDD and 1.16% on VSS, and its worst point moved off the banks:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3610 s
         fail drop/VDD: 1.0543 % (at most 0.75), 7.38 mV at clkbuf_macro14413 (13.122, 149.04)
         fail drop/VSS: 1.1567 % (at most 0.75), 8.1 mV at clkbuf_macro14413 (13.122, 149.31)

That cell is a clock buffer of the SRAM clocks in the row just above a bank's halo. Its
rail has no via stack near it: the stacks on the M5 strap at x = 12.59 um begin only a row
higher, beyond the halo, so its current runs 4.9 um along the 18 nm M2 rail to the stack
at x = 17.99 um (about 30 uA over some 230 ohm, from the current map). The same point read 7.3 mV in the whole run, second to the
banks. So the next shard grid needs both: more cuts over the banks, and a via stack on
every rail beside a bank (a denser core M5 pitch, or straps that run on through the halo).

A second trial added the other half (same scratch build way, not committed): the core
grid's M5 straps at a 2.7 um pitch instead of 5.4 um, with the macro straps of the first
trial. Global routing overflowed on 2092 gcell edges, detailed routing ended with no
marker, and the ECO stage closed at +4.19 ps of setup and +0.56 ps of hold in its own
timing (two rounds). ``signoff run --only ir`` then passed on both nets:

.. code-block:: text

   drop/VDD  pass  0.56886 % (at most 0.75), 3.98 mV at clkbuf_macro15379 (13.122, 149.04)
   drop/VSS  pass  0.53329 % (at most 0.75), 3.73 mV at clkbuf_macro15379 (13.122, 149.31)

This grid is the change for the shard's next layout. It is not in the committed flow yet:
the shard's drc, lvs and timing, its views and the top built on them have not been
through sign-off with it, and its global route is far more crowded.
