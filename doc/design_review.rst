Amalfi-FCOR design review
=========================

The plan was reviewed against the requirements before any design work, by working
concrete cases through it. Rows DR1 to DR12 are the findings of that review. Rows R1
to R5 come from a second review of the plan, which looked for hazards in the flow
control between the top and the shards, in the write path of the sketch and in the
clock crossing. Every fix of those rows is part of the specification. Rows from C1 on
come from design changes after the first layouts, each with the case on the layout that
failed, and their fixes are in the flow scripts, except C5, whose fix is in the RTL.

The last column names what covers each case. A run of the top-level testbench is
named as the bench names it (``test=NAME``), a unit bench by its folder and scenario
(the sketch bench's ``case2``), a Murphi run by its name in the model notes, and a flow
run by its name in the runs table. Where a case is covered only in part, the column
says what is left.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A flood updates word W in cycles 0 and 1, pauses, and returns in cycle 3. The
       update in cycle 3 skips its read because W is in flight, but the value it
       needs has left the pipeline and the older write was dropped. The count falls
       from about 30,000 to about 1.
     - serious
     - Each row keeps a write history reaching back to every write that a new read
       cannot yet see, and no value leaves the forwarding reach before it is in
       the SRAM.
     - Murphi ``row_traffic``, and ``row_no_history``, which fails with L1 blind to L3;
       ``test=dr1_dr2`` (floods with gaps of one to three cycles); sketch unit bench
       ``dr1`` and ``flood_gaps``
   * - DR2
     - Source and destination are the same key X while X's words are in flight. Both
       lanes skip the read, both are admitted, and both write V+1 where V+2 is due.
       A suppressed flood write and a source-key write can also meet at one write
       port after a pause.
     - serious
     - Write ports are arbitrated at the write stage with a one-entry posted write
       buffer per bank, which is in the forwarding compare. Same-word updates of
       both lanes in one cycle go together (R5).
     - Murphi ``row_merge`` and ``row_four``; ``test=dr1_dr2`` (source equal to
       destination, flood with source keys in the flood's banks); ``test=flood``
       (``flood_desc_per_kcycle`` 1,000); sketch unit bench ``dr2`` and ``flood``
   * - DR3
     - Key A goes to lane 1 before a tick and to lane 0 after it, while lane 1 holds
       older entries. Lane 0 halves A's word first and A's older update lands after
       the halving, giving 6 where 5 is due.
     - serious
     - Tick barrier per shard at L1. Stalls happen only at L1, and the tick rides
       with the first descriptor of the new epoch or as a tick-only entry.
     - Murphi ``row_epoch`` and ``row_epoch_word1`` (barrier and sweep);
       ``test=dr4_dr6_epochs`` (destination then source across a tick behind a lane 1
       backlog, also run alone as ``test=epochs``); sketch unit bench ``dr3``
   * - DR4
     - The threshold is lowered while a flood's estimate climbs by one a cycle. The
       crossing, the management chain and the lane backlog let the promotion fall on
       any of about seven descriptors, and an exact model mismatches.
     - serious
     - Thresholds travel in band as configuration entries. The write takes effect at
       one point inside a stated window, and the reference model accepts every point
       in it.
     - ``test=dr4_dr6_epochs`` (threshold, parameter and seed writes during traffic, also
       run alone as ``test=dr4``); top unit bench ``config`` (switch point inside the
       window)
   * - DR5
     - The core acknowledges a seed write, the register side captures the
       acknowledge, a core reset then clears the seed, and ``reg_ack`` still rises.
       The host is told S1 was written while the seed is S0.
     - serious
     - The core's reset state is synchronized into ``reg_clk``. The front end
       completes a request only on an acknowledge seen while the core is out of
       reset, and otherwise holds the request until the core can perform it.
     - Murphi ``handshake`` with both resets, and ``handshake_no_gate``, which fails
       without the rule; ``test=dr5`` (core reset in every ``reg_clk`` cycle of a write
       and of a read); top unit bench ``core_reset``
   * - DR6
     - ``alert_ready`` is low for 200 cycles during a flood in two shards. Which
       alerts are dropped and raised again depends on the cycles and on the
       round-robin state, which the model does not take.
     - minor
     - The specification states the allowed outcomes and the testbench checks the
       alert stream and the drop counts against all of them.
     - ``test=dr4_dr6_epochs`` (floods in two shards under long alert backpressure, also
       run alone as ``test=backpressure``); back-end unit bench (queue full: six
       queued, the rest dropped and raised again)
   * - DR7
     - A reset synchronizer that asserts at once cannot be built from the kit's scan
       flip-flops, which have no asynchronous clear.
     - minor
     - The synchronizer stages are DFFASRHQNx1, the only flip-flops without scan,
       bypassed by the reset pins in test mode.
     - Scan shift simulation through every chain of the placed shard and top, which
       fails on a shard with two links swapped. The sign-off crossings check passes in
       the functional mode: at the top, where the synchronizers are, 8 of 8 items on
       top_route_4 once every register-port flip-flop that ends a chain was listed as a
       chain end, and again on the ECO'd top (commit d8e1871). The shard has no
       crossing, and the check passes in its whole run on shard_eco_1 (commit 5d1a006).
   * - DR8
     - The first synthesis gives 52,000 cells per shard at LANES = 2 and 38,000 at
       LANES = 1. Choosing by nearness to 44,000 takes 1 and both workloads fall to
       about 857 descriptors per 1,000 cycles.
     - serious
     - A setting that forfeits a target is not taken. LANES stays 2 unless a level
       exceeds what sign-off can run, and a count far from 44,000 corrects the
       planned size instead.
     - First synthesis record, synth_3 (76,936 shard cells at LANES = 2, 61,173 at
       LANES = 1); ``test=workload`` and ``test=flood`` (1,000 descriptors per 1,000
       cycles at LANES = 2)
   * - DR9
     - The seed matrix and the two hashers alone are about 35,700 cells. With the
       pipeline the top needs about 6,400 um2, or 80 um of width at 63%, against
       50 um in the first outline.
     - serious
     - The top is planned at about 43,000 placed cells in a center region about
       80 um wide (die about 890 x 178 um), and the width is taken from the first
       synthesis before the outline is fixed.
     - First synthesis record, synth_3 (center region 62.7 um wide); top placement
       record, top_place_4 (center region at 62.5% after repair); ``make
       check-utilization`` and ``make check-top-floorplan`` on the routed top, which pass
       on top_route_5 (center region at 69.8%).
   * - DR10
     - Macros put 1.13 W/mm2 on a shard and logic about 0.8 more. With bumps as single
       points the top alone reaches about 3.2% under a 1% and 2% split.
     - serious
     - Bumps are modeled as their pad patches at a pitch that the power plan
       derives, and the split is 0.75% inside a shard and 2.25% at the top.
     - Sign-off ir check at both levels. Neither level meets its share in a sign-off
       run yet. The shard's whole run on shard_eco_1 (commit 5d1a006) read 1.19% on VDD
       and 1.27% on VSS against 0.75%, which C1 takes up. At the top the power and ir
       checks stopped in both whole runs (top_route_4, top_route_5) on the power
       table's SRAM entries, which the top's limits have since dropped, and have not run
       again. The flow's own analysis of top_route_4, with the top's cells alone at the
       50 um pad patches, reads 5.7% against 2.25%.
   * - DR11
     - With registered shard ports an alert from ``u_shard0`` pays two cycles in each
       of two hops and arrives in 23 cycles, not 21.
     - minor
     - A chain input passes from its pin through the hop's merge into the
       ``alert_out`` register, and the bus register feeds L1 directly when the lane
       buffer is empty.
     - ``test=latency`` (``alert_latency_cycles`` 22 for the worst shard in both levels'
       whole runs, one more than the plan's 21 because the far shards take their entries
       through the repeater stage); back-end unit bench (one cycle from
       ``alert_in_valid`` to ``alert_out_valid``)
   * - DR12
     - The port registers see about 400 ps of clock insertion, which counted from an
       ideal edge breaks the 285 ps alert budget.
     - minor
     - Port budgets count from the mean arrival at the port registers, the port
       registers stay within 5% of the period of that mean, and the integration
       notes give the insertion at each corner.
     - Sign-off clocks check, which passes at both levels (the shard's whole run on
       shard_eco_1, the top's timing audit on top_route_4 and its run on the ECO'd top);
       ``make port-skew`` on the ECO'd layouts (port registers within -9.7 to +10.1 ps of
       their mean at the top and -8.6 to +13.5 ps in the shard at SS, against 35.7 ps);
       the insertion at each corner in the integration notes. ``make flat-timing`` on both
       ECO'd layouts reads setup +2.1 ps and hold -0.5 ps on one descriptor path against
       another mean (C2).
   * - R1
     - A tick or configuration entry goes to all twelve lanes. With a per-lane credit
       check it can arrive at a lane whose buffer is full.
     - serious
     - The top sends such an entry only when all twelve lanes hold a credit, and
       charges one credit to every lane.
     - ``test=dr4_dr6_epochs`` (a tick into a lane filled by a backlog); top unit bench
       ``ticks`` (ticks due while the lanes are stopped and full) and ``config``
       (configuration entries under backlog), both failing on a lane that holds more
       than eight entries; the dispatch's credit assertions
   * - R2
     - Lane 1 alternates two hot forwarded words A and B of one bank while lane 0
       sends X and Y of that bank. At t+2 A and X write and one posts. At t+3 B and
       Y write while the buffer is still full, since L1 checked it two stages before
       the writes.
     - serious
     - The posted write buffer is reserved at L1, counting the claims that updates
       already in L2 and L3 may make on it.
     - Sketch unit bench ``case2``; Murphi ``row_four``, and ``row_no_buffer_clash``,
       which overflows without the reservation; ``test=dr1_dr2`` (the same pattern at
       the ports). ``row_four`` stops nine cycles from reset and has no ticks.
   * - R3
     - With no descriptor after the expiry the tick waits, and idle time halves
       nothing.
     - serious
     - The tick is sent at the expiry, as a tick-only entry when no descriptor is
       there. The epoch is at least 256 cycles. Traffic that keeps one bank's read port
       busy in every cycle holds that bank's sweep, which then takes priority at each
       tick for up to about 65 cycles; the counts stay exact.
     - ``test=dr4_dr6_epochs`` (idle epochs halve once each, at ``EPOCH_LEN`` 256);
       top unit bench ``ticks`` (one tick-only entry per idle epoch, 256 cycles apart);
       sketch unit bench ``tick_idle``. The sweep's priority under traffic is derived
       in the specification (Tick barrier and sweep), not measured by a test.
   * - R4
     - The core-in-reset flag arrives from a two-flop synchronizer and is used at
       once by the front end, so it can change inside running ``reg_clk`` logic in
       the same cycle as the acknowledge.
     - minor
     - The flag passes two further ``reg_clk`` flip-flops before the front end uses
       it, and the synchronized acknowledge is delayed by the same two.
     - Murphi ``handshake`` covers the handshake with the added stages, and
       ``handshake_window`` shows the 30 ns window that they cost; ``test=dr5`` and top
       unit bench ``core_reset``. The sign-off crossings check passes at the top (8 of 8
       items on top_route_4, and again on the ECO'd top, commit d8e1871), but it judges
       the structure of each listed synchronizer, not the two plain flops behind the
       flag's. Those are metastability protection, which neither a zero-delay
       simulation nor the model's atomic clock edges can show, so no run covers them.
   * - R5
     - Both lanes update one word in the same cycle. Treated as a conflict, a flood
       whose source and destination keys share a word (the same key, or two keys of
       one shard whose rows collide) stalls one lane in every cycle and runs at half
       rate.
     - serious
     - L3 applies both increments (two for a shared counter), writes the word once
       and forwards the combined value.
     - Murphi ``row_merge``, and ``row_no_merge``, which fails without the merge; sketch
       unit bench ``case5``; ``test=dr1_dr2`` (a same-word flood that must not stall);
       ``test=flood``
   * - C1
     - At the workload's 204 mW the shard's static drop is 1.19% on VDD and 1.27% on
       VSS against its 0.75% share, with core M5 straps at a 5.4 um pitch and 0.12 um
       macro straps at 2.7 um. About 12 mA a sketch bank climbs from its M4 bars through
       two-cut V4 vias into two macro straps, and a cell rail beside a bank's halo runs
       4.9 um to its nearest via stack.
     - serious
     - Core M5 straps at a 2.7 um pitch, and macro M5 straps 0.216 um wide at 1.8 um.
     - The shard's sign-off ir check: 0.57% on VDD and 0.53% on VSS in the whole run on
       shard_eco_2, which says SIGNOFF PASS. Global routing overflows on 2,092 gcell
       edges (97 on shard_route_6), and detailed routing ends with no marker
       (``runs/supply_grids.rst``).
   * - C2
     - Flat timing of both ECO'd layouts counts the port budgets from the mean arrival of
       every ``core_clk`` register, shards included. ``desc_data[221]`` into the ingress
       skid register then reads -0.5 ps of hold at FF, while the top's own sign-off,
       counting from the top's port registers, passes.
     - minor
     - Flat timing counts the port budgets from the mean arrival at the top's own port
       registers, as the specification does.
     - ``make flat-timing``: on the first layouts hold +7.9 ps (from -0.5 ps); on
       shard_eco_2 and top_eco_2 hold +4.0 ps and setup -7.7 ps on descriptor inputs,
       taken up by C4
   * - C3
     - At the top, the old grid fed each rail through bump patches cut out of M9 and 1.6 um
       M8 straps at 10.8 um, and the top's rows had M5 and M6 straps at 10.8 um. With the
       six shards at their own run's 203.9 mW, sign-off read 6.24% on VDD and 7.72% on VSS
       against the 2.25% share.
     - serious
     - A dense M8 mesh (1.8 um at 2.8 um), whole M9 finger groups under each bump column
       with the pads' patches as pins, and the shard's M5 and M6 pitches in the top's rows.
     - ``make grid-drop`` on the old placement: 1.68% (estimate). Sign-off's ir check on
       top_eco_2 reads 4.25% on VDD and 3.89% on VSS, worst where it puts each shard's
       whole current, at the shard's center; open (``runs/supply_grids.rst``)
   * - C4
     - On the rebuilt top, the 36 paths from ``alert_ready`` into the alert output registers
       miss setup by 12.1 ps after routing.
     - serious
     - The ECO stage clocks the late alert output registers later through skew buffers of
       their own, capped to the port registers' band, with delay cells on their scan
       inputs where hold falls short.
     - Sign-off's slack check on top_eco_2 passed (+3.7 ps), but its clocks check read 9
       registers 0.6 ps over the 35.7 ps band, and flat timing, counting from the port
       registers' mean that the skew moved 8.3 ps later, read -7.7 ps on descriptor
       inputs. Both were closed by the RTL change of C5, after which the stage skews one
       register by 23.9 ps (top_eco_8)
   * - C5
     - The skew that C4 needs on the alert output registers is 36.3 ps at sign-off, 0.6 ps
       over the port registers' 35.7 ps band, and bounding it in the ECO stage made both
       the clocks and the setup check worse. The cause is the ``alert_ready`` cone, ten
       cells between the port and the output and skid registers' loads.
     - serious
     - ``fcor_alert_out`` and ``fcor_skid`` work out every register's next state for both
       values of ``alert_ready`` from registers and the chain inputs, and ``alert_ready``
       only selects between them. A review of the change against the specification found
       no failing case (lockstep simulation of both forms, 2,000,000 cycles from four
       seeds, and a sequential equivalence proof). It noted that an unknown
       ``alert_ready`` now makes the skid buffers' valid flags unknown where the old form
       held them, so the bench must drive it to 0 or 1.
     - The equivalence checker's proof of the new RTL against the frozen RTL in both
       directions, with two wrong forms refused; the top bench's 13 runs; the top laid out
       again (top_eco_8): sign-off's slack (+8.5 ps setup, +2.1 ps hold at FF) and clocks
       checks pass, flat timing +8.2 ps, and the top's whole run
       (``runs/alert_ready_select.rst``)
