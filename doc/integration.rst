Amalfi-FCOR integration notes
=============================

Amalfi-FCOR is placed four times on the chip, once for each 800 Gb/s port, as a 5:1
strip between that port's parser (north) and the mitigation action table (south). These
notes give what the chip must provide around each instance. The ports, fields and
registers are in the Amalfi-FCOR interface document, and the design and its budgets in
the Amalfi-FCOR specification.

Hand-off views
--------------

Each instance is the hardened top level ``fcor``, which contains six copies of the
hardened shard ``fcor_shard``. The build writes GDS, LEF, Liberty (slow and fast
corners), the netlist, SPEF and the SDC of each mode for both levels. Every SRAM timing
figure in them rests on the kit's typical-only macro Liberty with a 10% derate and is an
estimate.

Clocks
------

``core_clk`` (714 ps) and ``reg_clk`` (10 ns) enter on the west edge and are
asynchronous to each other. ``core_clk`` is carried to the center region and balanced
there, so the port registers see a long insertion (683 ps at SS, table below). The budgets of
the descriptor and alert ports (320 ps in, 285 ps out) count from the mean clock arrival
at the port registers, not from the clock pin. The parser's launching registers and the
action table's capturing registers must be clocked at that same insertion, within the
skew that the chip's own budget allows, for those budgets to hold.

The port registers sit within 5% of the period (36 ps) of their mean arrival. The
insertion is measured at each corner on the routed design and entered in the table
below; it moves with every new layout of the top, so the chip's clock tree is closed
against the figures of the released layout.

In the ``shift`` mode both clocks run at 10 ns.

Measured figures
^^^^^^^^^^^^^^^^

The figures below come from the routed top (run top_route_4 in ``runs/``), timed with
``make port-skew`` on its extracted parasitics, the shards through their routed views.
Arrivals lie midway between the early and the late arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner (SS)
     - Typical corner (TT)
     - Fast corner (FF)
   * - ``core_clk`` insertion, mean at the descriptor port registers
     - 683 ps
     - 524 ps
     - 433 ps
   * - ``core_clk`` insertion, mean at the alert port registers
     - 685 ps
     - 524 ps
     - 433 ps
   * - Spread of the port registers around their mean
     - -8.9 to +9.8 ps
     - -8.3 to +7.2 ps
     - -8.1 to +6.7 ps
   * - ``reg_clk`` insertion at the register port registers
     - 508 ps
     - 395 ps
     - 329 ps
   * - Shard ``core_clk`` insertion from its pin to its port registers
     - 282 ps
     - 212 ps
     - 173 ps
   * - Hold slack at the descriptor and alert ports
     - met (sign-off of top_route_4)
     - met
     - met
   * - Static IR drop of the top, per rail (limit 2.25%)
     - not applicable
     - not measured by sign-off; the flow's own grid analysis reads 5.7% at SS
     - not applicable
   * - Power with the random workload's activity
     - not applicable
     - not measured by sign-off (its power table stops it at the top); the shard alone draws 204 mW on the random workload
     - not applicable
   * - Die size
     - 1,037.334 x 211.380 um
     - 1,037.334 x 211.380 um
     - 1,037.334 x 211.380 um

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget at the block
     - Edge
   * - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out
     - ``core_clk``
     - 320 ps input delay, ``desc_ready`` from a register gated by the reset
       synchronizer
     - north, over the center region
   * - ``alert_valid``, ``alert_data`` out, ``alert_ready`` in
     - ``core_clk``
     - 285 ps output delay, ``alert_data`` from a register, ``alert_valid`` from a
       register gated by the reset synchronizer
     - south, over the center region
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out
     - ``reg_clk``
     - 5 ns each way
     - west
   * - ``core_rst_n``, ``reg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - see Resets and Test
     -
     - west

``desc_ready`` and ``alert_valid`` fall combinationally when ``core_rst_n`` asserts
(through the reset synchronizer's asynchronous clear), and ``reg_ack`` falls when
``reg_rst_n`` asserts. Those paths start at the reset pins, not at a clock.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously to
their own clock by the chip's reset controller. Each reset must stay low for at least:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 50 ns (5 ``reg_clk`` cycles), whichever is longer
   * - ``reg_rst_n``
     - 50 ns (5 ``reg_clk`` cycles) and 64 ``core_clk`` cycles

Either reset may be applied alone, at any time, also in mid-traffic. After a core reset
``desc_ready`` stays low for about 74 cycles while the shards clear their sketches, and
every core register is back at its reset value. A register request pending across a core
reset is performed after the reset, and ``reg_ack`` then rises as usual. After a register
reset alone, a request that was pending is abandoned, and the host must issue it again.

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
#. Write ``EPOCH_LEN``. The timer loads it only at its next expiry, and the first
   expiry after a core reset comes 65,541 cycles (about 46.8 us) after the reset, with
   the reset length of 65,536 cycles. A value below 256 is stored as 256.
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
  high, from registers clocked at the insertion above. It may hold ``alert_ready`` low
  for any time. Alerts are then queued in the shards and, once a shard's queue is full,
  dropped and counted in that shard's ``DROPS``.
* The register host follows the four-phase handshake on ``reg_clk``, with address,
  data and ``reg_write`` stable from the rise of ``reg_req`` to the rise of ``reg_ack``,
  and raises a new request only after ``reg_ack`` has fallen.
* The chip's power grid brings both supplies on M8 and M9 through bumps over the die,
  at the pitch that the block's power plan states. The block uses M1 to M7 for signals
  and leaves M8 and M9 to the supply. Its static IR drop stays inside 2.25% at the top
  level and 0.75% inside each shard, with the macros at 1.1 mW (64x64) and 2.4 mW
  (64x256).
* In test mode the chip drives ``test_mode`` high, shifts the eight scan chains through
  ``scan_in[7:0]`` and ``scan_out[7:0]`` with ``scan_en`` high, and clocks both clocks at
  10 ns. The reset synchronizers are bypassed then, so the reset pins act directly. Chain
  i runs from ``scan_in[i]`` through chain i of ``u_shard0``, ``u_shard1``, ``u_shard2``,
  ``u_shard5``, ``u_shard4`` and ``u_shard3``, then through the top's own flops to
  ``scan_out[i]``, and is non-inverting from port to port.
