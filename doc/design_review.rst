Amalfi-FCOR design review
=========================

The plan was reviewed against the requirements before any design work, by working
concrete cases through it. Rows DR1 to DR12 are the findings of that review. Rows R1
to R5 come from a second review of the plan, which looked for hazards in the flow
control between the top and the shards, in the write path of the sketch and in the
clock crossing. Every fix is part of the specification. A test is named as the
testbench names it (``test=NAME``), and a run as the record in ``runs/`` that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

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
     - sketch-row Murphi model with bubbles of one to three cycles;
       ``test=dr1_dr2`` (flood with gaps of one, two and three cycles)
   * - DR2
     - Source and destination are the same key X while X's words are in flight. Both
       lanes skip the read, both are admitted, and both write V+1 where V+2 is due.
       A suppressed flood write and a source-key write can also meet at one write
       port after a pause.
     - serious
     - Write ports are arbitrated at the write stage with a one-entry posted write
       buffer per bank, which is in the forwarding compare. Same-word updates of
       both lanes in one cycle go together (R5).
     - sketch-row Murphi model; ``test=dr1_dr2`` (source equal to destination,
       flood with source keys in the flood's banks); ``test=flood``
       (``flood_desc_per_kcycle``)
   * - DR3
     - Key A goes to lane 1 before a tick and to lane 0 after it, while lane 1 holds
       older entries. Lane 0 halves A's word first and A's older update lands after
       the halving, giving 6 where 5 is due.
     - serious
     - Tick barrier per shard at L1. Stalls happen only at L1, and the tick rides
       with the first descriptor of the new epoch or as a tick-only entry.
     - sketch-row Murphi model with the barrier; ``test=epochs`` (destination then
       source across a tick with a backlog in one lane)
   * - DR4
     - The threshold is lowered while a flood's estimate climbs by one a cycle. The
       crossing, the management chain and the lane backlog let the promotion fall on
       any of about seven descriptors, and an exact model mismatches.
     - serious
     - Thresholds travel in band as configuration entries. The write takes effect at
       one point inside a stated window, and the reference model accepts every point
       in it.
     - ``test=dr4`` (threshold and seed writes during traffic)
   * - DR5
     - The core acknowledges a seed write, the register side captures the
       acknowledge, a core reset then clears the seed, and ``reg_ack`` still rises.
       The host is told S1 was written while the seed is S0.
     - serious
     - The core's reset state is synchronized into ``reg_clk``. The front end
       completes a request only on an acknowledge seen while the core is out of
       reset, and otherwise holds the request until the core can perform it.
     - register-handshake Murphi model with both resets; ``test=dr5`` (core reset
       in every ``reg_clk`` cycle of a write and of a read)
   * - DR6
     - ``alert_ready`` is low for 200 cycles during a flood in two shards. Which
       alerts are dropped and raised again depends on the cycles and on the
       round-robin state, which the model does not take.
     - minor
     - The specification states the allowed outcomes and the testbench checks the
       alert stream and the drop counts against all of them.
     - ``test=backpressure``
   * - DR7
     - A reset synchronizer that asserts at once cannot be built from the kit's scan
       flip-flops, which have no asynchronous clear.
     - minor
     - The synchronizer stages are DFFASRHQNx1, the only flip-flops without scan,
       bypassed by the reset pins in test mode.
     - scan shift simulation through every chain; sign-off crossing check in the
       functional mode
   * - DR8
     - The first synthesis gives 52,000 cells per shard at LANES = 2 and 38,000 at
       LANES = 1. Choosing by nearness to 44,000 takes 1 and both workloads fall to
       about 857 descriptors per 1,000 cycles.
     - serious
     - A setting that forfeits a target is not taken. LANES stays 2 unless a level
       exceeds what sign-off can run, and a count far from 44,000 corrects the
       planned size instead.
     - first synthesis record (cell counts at both settings)
   * - DR9
     - The seed matrix and the two hashers alone are about 35,700 cells. With the
       pipeline the top needs about 6,400 um2, or 80 um of width at 63%, against
       50 um in the first outline.
     - serious
     - The top is planned at about 43,000 placed cells in a center region about
       80 um wide (die about 890 x 178 um), and the width is taken from the first
       synthesis before the outline is fixed.
     - first synthesis record; floorplan check (center-region utilization)
   * - DR10
     - Macros put 1.13 W/mm2 on a shard and logic about 0.8 more. With bumps as single
       points the top alone reaches about 3.2% under a 1% and 2% split.
     - serious
     - Bumps are modeled as their pad patches at a pitch that the power plan
       derives, and the split is 0.75% inside a shard and 2.25% at the top.
     - sign-off IR check at both levels
   * - DR11
     - With registered shard ports an alert from ``u_shard0`` pays two cycles in each
       of two hops and arrives in 23 cycles, not 21.
     - minor
     - A chain input passes from its pin through the hop's merge into the
       ``alert_out`` register, and the bus register feeds L1 directly when the lane
       buffer is empty.
     - ``test=latency`` (``alert_latency_cycles`` for every shard)
   * - DR12
     - The port registers see about 400 ps of clock insertion, which counted from an
       ideal edge breaks the 285 ps alert budget.
     - minor
     - Port budgets count from the mean arrival at the port registers, the port
       registers stay within 5% of the period of that mean, and the integration
       notes give the insertion at each corner.
     - sign-off clocks check; flat timing run
   * - R1
     - A tick or configuration entry goes to all twelve lanes. With a per-lane credit
       check it can arrive at a lane whose buffer is full.
     - serious
     - The top sends such an entry only when all twelve lanes hold a credit, and
       charges one credit to every lane.
     - ``test=epochs`` (tick into a full lane); ``test=dr4`` (configuration entry
       under backlog)
   * - R2
     - Lane 1 alternates two hot forwarded words A and B of one bank while lane 0
       sends X and Y of that bank. At t+2 A and X write and one posts. At t+3 B and
       Y write while the buffer is still full, since L1 checked it two stages before
       the writes.
     - serious
     - The posted write buffer is reserved at L1, counting the claims that updates
       already in L2 and L3 may make on it.
     - sketch-row Murphi model; ``test=dr1_dr2`` (alternating hot words against a
       second lane in the same bank)
   * - R3
     - With no descriptor after the expiry the tick waits, and idle time halves
       nothing.
     - serious
     - The tick is sent at the expiry, as a tick-only entry when no descriptor is
       there. The epoch is at least 256 cycles, which covers a full sweep and the
       lane backlog.
     - ``test=epochs`` (idle halving)
   * - R4
     - The core-in-reset flag arrives from a two-flop synchronizer and is used at
       once by the front end, so it can change inside running ``reg_clk`` logic in
       the same cycle as the acknowledge.
     - minor
     - The flag passes two further ``reg_clk`` flip-flops before the front end uses
       it, and the synchronized acknowledge is delayed by at least as many cycles.
     - register-handshake Murphi model; ``test=dr5``; sign-off crossing check
   * - R5
     - Both lanes update one word in the same cycle. Treated as a conflict, a flood
       whose source and destination keys share a word (the same key, or two keys of
       one shard whose rows collide) stalls one lane in every cycle and runs at half
       rate.
     - serious
     - L3 applies both increments (two for a shared counter), writes the word once
       and forwards the combined value.
     - sketch-row Murphi model; ``test=dr1_dr2`` (source equal to destination);
       ``test=flood``
