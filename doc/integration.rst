Amalfi-FCOR integration notes
=============================

Amalfi-FCOR is placed four times on the chip, once for each 800 Gb/s port. An instance is
the hardened top level ``fcor``: a 5:1 strip between its port's parser (north) and the
mitigation action table (south), with six copies of the hardened shard ``fcor_shard`` in a
row and the top's own logic in a center region between ``u_shard2`` and ``u_shard3``.
These notes give what the chip must provide around an instance and what it gets. The
ports, fields and registers are in the Amalfi-FCOR interface document, and the design and
its budgets in the Amalfi-FCOR specification.

Figures name their run as the runs table does. Most come from the final layouts: the
shard after its ECO stage (shard_eco_1 on shard_route_6, with its whole sign-off run at
commit 5d1a006) and the top after its ECO stage (top_eco_1 on top_route_5, commit
d8e1871). Neither level is signed off yet, and the README lists what is open.

Outline and pins
----------------

The outline is fixed at RTL freeze. The die of ``fcor`` is 1,037.334 x 211.380 um, and
that of ``fcor_shard`` is 158.868 x 187.380 um. The descriptor and alert pins are spread
evenly over the center region, which lies inside the middle third of the long edges
(x = 345.8 to 691.6 um). The shards block M1 to M6 and the top's M7 runs north-south, so
every west pin stands beside one of the two channels that carry its wires to the center.
Each signal pin is 0.024 x 0.2 um on one track.

.. list-table:: Pins of ``fcor`` (top_eco_1)
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
     - Layer
   * - ``desc_valid``, ``desc_data[319:0]``, ``desc_ready``
     - north
     - x = 489.1 to 548.2
     - M5
   * - ``alert_valid``, ``alert_data[191:0]``, ``alert_ready``
     - south
     - x = 489.1 to 548.2
     - M5
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``core_clk``, ``core_rst_n``
     - west, beside the north channel
     - y = 199.9 to 210.9
     - M4
   * - ``reg_ack``, ``reg_rdata[31:0]``, ``reg_clk``, ``reg_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west, beside the south channel
     - y = 0.5 to 11.5
     - M4
   * - ``VDD``, ``VSS``
     - over the die
     - bump patches (see Supply)
     - M9

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signal routing
     - Pins
     - Supply
   * - ``fcor_shard``
     - M2 to M6, M1 for cell pins
     - M5 on the north and south edges, M4 on the east and west edges
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - ``fcor``
     - M2 to M7, and over a shard M7 alone, north-south
     - M5 on the north and south edges, M4 on the west edge
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 for the supply only, supply pins on M9

The shard's LEF blocks M1 to M6 over its whole die. M8 and M9 carry nothing but the
supply, so no chip signal may cross an instance.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
     - Uncertainty, setup and hold
   * - ``core_clk``
     - 714 ps (1.4 GHz), 10 ns in shift
     - everything but the register front end
     - 21 ps, 8 ps
   * - ``reg_clk``
     - 10 ns (100 MHz)
     - the register front end only
     - 21 ps, 8 ps

In the functional mode the clocks are asynchronous and need no phase relation. Every
crossing is a two-flop synchronizer or data held stable under a synchronized handshake,
bounded to one ``core_clk`` period. In the shift mode both clocks run at 10 ns and must
be pulsed together from one source, with their edges aligned at the pins, because the
scan chains pass from ``reg_clk`` flip-flops to ``core_clk`` flip-flops and are timed as
ordinary paths with their hold checks.

``core_clk`` is carried from the west pin to the center and balanced there with the
shards' pins, so the port registers see a long insertion. The parser's launching
registers and the action table's capturing registers must be clocked at that insertion.
It moves with every layout of the top, so the chip's tree is closed against the figures
of the released layout. Arrivals below lie midway between the early and the late
arrival (``make port-skew`` on top_eco_1 and shard_eco_1).

.. list-table:: Clock insertion (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk``, mean at the 606 descriptor port registers
     - 682.6
     - 523.2
     - 432.9
   * - ``core_clk``, mean at the 966 alert port registers
     - 683.7
     - 523.7
     - 432.9
   * - ``core_clk``, spread of all 1,575 port registers around their mean (limit 35.7)
     - -9.7 to +10.1
     - -8.8 to +7.8
     - -8.5 to +7.3
   * - ``reg_clk``, mean at the 87 register port registers
     - 505.8
     - 393.1
     - 328.2
   * - ``reg_clk``, spread around that mean
     - -7.6 to +6.3
     - -8.7 to +3.1
     - -8.8 to +1.6
   * - Shard ``core_clk`` pin to its port registers, mean and spread
     - 281.6, -8.6 to +13.5
     - 212.1, -7.1 to +11.3
     - 172.5, -6.9 to +13.8

Port budgets
------------

Each budget is the time outside the block, counted from a clock edge at the mean arrival
at the top's own port registers (the insertion above), not from the clock pin. The
minimum delay outside is 0 for every port, so the neighbour's launch must not come before
that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, ``func``
     - Outside the block, ``shift``
   * - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out
     - ``core_clk``
     - 320 ps
     - 5 ns
   * - ``alert_valid``, ``alert_data`` out, ``alert_ready`` in
     - ``core_clk``
     - 285 ps
     - 5 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out
     - ``reg_clk``
     - 5 ns
     - 5 ns
   * - ``scan_in`` in, ``scan_out`` out
     - ``core_clk``
     - 72 ps (10%, no data in this mode)
     - 5 ns
   * - ``test_mode``, ``scan_en``
     - static
     - 0
     - 1
   * - ``core_rst_n``, ``reg_rst_n``
     - asynchronous
     - see Resets
     - held at 1

The ECO'd top meets setup and hold at every port in both modes and at every corner (worst
setup +5.7 ps at SS and hold +5.1 ps at FF, top_eco_1, commit d8e1871). ``desc_ready`` and
``alert_valid`` also fall straight from the assertion of ``core_rst_n``, and ``reg_ack``
from that of ``reg_rst_n``. Those paths start at the reset pins.

Resets
------

Both resets are active low and asserted asynchronously. Each is synchronized inside the
block in its own domain (released on the second edge of its clock), so the chip's reset
controller need not align the release with a clock. Both clocks must run while either
reset is low, because each minimum length counts edges of both. At 714 ps, 64 cycles are
45.7 ns, so 50 ns governs both resets.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 5 ``reg_clk`` cycles (50 ns), whichever is longer
     - Every core register returns to its reset value (seeds, thresholds, epoch length,
       contexts, queues, credits and counters), the key tables are emptied, and the
       sweep engine clears the sketch. ``desc_ready`` and ``alert_valid`` fall at once.
       The first descriptor can be accepted in cycle 75 after the release. A register
       request that is pending at the assertion, or arrives during the reset, is held
       and performed after it, and ``reg_ack`` rises only then. A request whose
       acknowledge the front end had already seen (a reset less than 30 ns before
       ``reg_ack`` rises) completes, and its effect is lost with the other core
       registers.
   * - ``reg_rst_n``
     - 5 ``reg_clk`` cycles (50 ns) and 64 ``core_clk`` cycles
     - The register front end clears and ``reg_ack`` falls at once. A pending request is
       abandoned and the host must issue it again. A write that the core had already
       performed stays performed. Descriptor and alert traffic go on.

Scan
----

Every flip-flop is a scan flip-flop except the six reset synchronizer stages. There are
eight chains. Chain i runs from ``scan_in[i]`` through chain i of ``u_shard0``,
``u_shard1``, ``u_shard2``, ``u_shard5``, ``u_shard4`` and ``u_shard3``, then through the
top's own flip-flops to ``scan_out[i]``, and is non-inverting from port to port. The
lengths come from the chain DEFs of the final layouts (the ECO stages change no chain).

.. list-table::
   :header-rows: 1

   * - Segment
     - Flip-flops per chain
     - Layout
   * - One shard
     - 2,518 (20,144 in all)
     - shard_route_6
   * - The top's own
     - 1,517 or 1,518 (12,142 in all)
     - top_route_5
   * - Port to port
     - 16,625 or 16,626
     - both

To shift, the tester holds ``test_mode`` and ``scan_en`` high and both resets high for the
whole load and unload, and pulses both clocks together at 10 ns (100 MHz). A full load
takes 16,626 cycles, or about 166 us. In test mode the reset pins bypass their
synchronizers and every clock gate's test enable is on. The constraints hold two modes,
``func`` and ``shift``, and no separate capture mode.

Supply
------

One domain, VDD and VSS, enters through bumps that land on M9 patches over the die. The
block has no other supply pin. The static drop limit of 3% per rail is shared between the
levels, because their drops add: 0.75% inside a shard and 2.25% at the top.

The shard's grid:

.. list-table:: Shard grid
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - rails 0.018 um wide on the cell rows (0.54 um pitch)
   * - M5
     - 0.12 um wide at a 2.7 um pitch, VDD and VSS 0.072 um apart
   * - M5 over each macro (1 um halo)
     - 0.216 um wide at a 1.8 um pitch, landing on every M4 supply bar of the macro
   * - M6
     - 0.288 um wide at a 5.4 um pitch, the supply pins

The top's grid, which reaches the shards' M6 pins through M7:

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - rails on the top's own cell rows, as in the shard
   * - M5, M6
     - over the top's own rows only: M5 0.12 um at 2.7 um, M6 0.288 um at 5.4 um
   * - M7
     - 0.544 um at a 5.4 um pitch over the whole die, crossing every M6 pin of a shard
   * - M8
     - 1.8 um straps, VDD and VSS alternating at 2.8 um, over the whole die
   * - M9
     - under each column of bumps, six 1.8 um fingers of that column's rail at 2.8 um,
       running the full height; the pins are the parts under the pads

The bumps are 16 um pads. Each rail's bumps stand 50 um apart in four rows (y = 30.6,
80.6, 130.6 and 180.6 um) and in columns 50 um apart, the two rails' columns 25 um apart:
84 VDD and 80 VSS bumps. The chip's bump map must match this pattern, or the drop must be
analysed again. The specification, section IR drop, derives the pitch and the widths.

.. list-table:: Power
   :header-rows: 1

   * - Level
     - Workload
     - Power
     - Run
   * - ``fcor_shard``
     - random mix (``test=workload``), TT, ``func``
     - 203.8 mW, of which the 19 SRAMs 164.1 mW
     - the shard's whole sign-off run on shard_eco_2 (203.8 mW again on shard_eco_3)
   * - ``fcor_shard``
     - single-destination flood
     - not measured (sign-off's power check reads the random mix only)
     -
   * - ``fcor``, its own cells
     - random mix, TT, ``func``
     - 14.7 mW
     - sign-off's power check on top_eco_9
   * - One instance
     - random mix, TT
     - 1,237.7 mW: six shards at 203.8 mW and the top's 14.7 mW
     - sign-off's power check on top_eco_9, each shard at its own run's power

.. list-table:: Static drop against each level's share
   :header-rows: 1

   * - Level
     - Share
     - Drop, VDD / VSS
     - Run
   * - ``fcor_shard``
     - 0.75%
     - 0.569% / 0.533%, worst at a clock buffer of the SRAM clocks beside a bank's halo
     - the shard's whole sign-off runs on shard_eco_2 and shard_eco_3
   * - ``fcor``
     - 2.25%
     - 1.48% / 1.67%, each shard copy's current spread over its pins; 4.25% / 3.90% in
       sign-off's analysis, which draws it at the middle of the pins (see the README's open
       items)
     - ``make grid-drop`` and sign-off's ir check on top_eco_9

The drops of the two levels add: the shard's is measured from ideal M6 pins, and the
top's reaches those pins.

Views
-----

``make views`` writes the hand-off views of both levels from their final layouts (after
the ECO stages) into ``build/views/fcor_shard/`` and ``build/views/fcor/``, so both levels
must first be built through ``make eco-top`` (the README, section Building).

.. list-table::
   :header-rows: 1

   * - View
     - ``fcor_shard``
     - ``fcor``
   * - GDS
     - the final layout
     - the final layout with the six shards merged
   * - LEF
     - abstract, M1 to M6 blocked over the die
     - abstract
   * - Liberty
     - slow (SS), typical (TT) and fast (FF)
     - slow, typical and fast, each with the shard's view of its corner
   * - Netlist
     - the final netlist
     - the final netlist, with the shards as ``fcor_shard`` instances
   * - SPEF
     - slow, typical and fast
     - slow, typical and fast
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Each Liberty view is written in a session with only its own corner loaded, because with
several corners loaded every view takes the slow corner's clock to output, which would
hide hold at the next level. It is written from the functional SDC without the clock
port's driving cell, which the model would otherwise count into every arc. The Liberty
views carry timing only, with no power groups, so a power or drop analysis of the chip
must take each level's power from the figures under Supply.

The SRAMs have a typical-only Liberty model, which the slow and fast corners take with a
10% derate. Every figure that rests on it is an estimate: SRAM timing inside the shard
(the rebank record), the power (the SRAMs draw 164 mW of the shard's 204 mW) and the
static drop computed from that power. The port paths of both levels begin and end at
flip-flops, so the arcs of the Liberty views hold no SRAM arc.

Register programming
--------------------

A typical bring-up after a core reset:

#. Wait until ``STATUS`` bit 0 reads 1 (every shard has ended its clear).
#. Write the seed rows (``SEED_LO`` and ``SEED_HI`` of rows 0 to 127), if the reset
   seeds are not wanted. Seeds written during traffic take effect at one point in each
   write's window, so the keys accepted around that point may be counted under either
   seed. Writing them before traffic starts avoids this.
#. Write ``THRESHOLD``, ``SYN_MIN``, ``EMPTY_MIN`` and ``WINDOW_LEN``. Each write sends
   all four values to the shards as one configuration entry, which costs one descriptor
   slot.
#. Write ``EPOCH_LEN``. The timer loads it only at its next expiry, and the first expiry
   after a core reset comes in cycle 65,541 (about 46.8 us) with the reset length of
   65,536 cycles. A value below 256 is stored as 256.
#. Start traffic. ``ACCEPTED``, ``EPOCHS`` and ``ALERTS`` count from the reset, and the
   shard registers give the conflict and sweep stall cycles, lookups, promotions,
   alerts and drops of each shard.

A read of a shard register or counter during traffic returns a value that it held
shortly before the read. Read them with the shard idle for exact figures.

What the neighbours must provide
--------------------------------

* The parser drives ``desc_valid`` and ``desc_data`` from registers clocked at the
  insertion above, keeps ``desc_data`` stable while ``desc_valid`` is high and the
  descriptor is not accepted, and treats a descriptor as taken only in a cycle in which
  ``desc_ready`` is high. ``desc_ready`` may fall at any time.
* The action table takes an alert in a cycle with ``alert_valid`` and ``alert_ready``
  high, into registers clocked at the insertion above. It may hold ``alert_ready`` low
  for any time. Alerts are then queued in the shards and, once a shard's queue is full,
  dropped and counted in that shard's ``DROPS``.
* The register host follows the four-phase handshake on ``reg_clk``, with address, data
  and ``reg_write`` stable from the rise of ``reg_req`` to the rise of ``reg_ack``, and
  raises a new request only after ``reg_ack`` has fallen.
* The chip lands a bump on every M9 patch of the top. The block's 3% counts from ideal
  supplies at the bumps, so the drop ahead of them is the chip's own budget.
* The tester shifts as Scan describes.
