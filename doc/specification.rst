Amalfi-FCOR specification
=========================

The design
----------

Amalfi-FCOR counts packet descriptors per address and flags the addresses that are
being flooded. One instance serves one 800 Gb/s port of the chip. Every ``core_clk``
cycle (714 ps, 1.4 GHz) it can accept one 320-bit descriptor from the parser, which
carries a source and a destination address as 128-bit keys, the TCP flags, the payload
length and a timestamp. Both keys are hashed with a seeded H3 function. The hash picks
one of six identical shards and four row indices, and the key is sent to that shard over
one of two broadcast buses (the source-key bus and the destination-key bus).

A shard keeps a count-min sketch of four rows of 1,024 16-bit counters. Each key
increments one counter in every row, and the minimum of the four is the key's rate
estimate. A key whose estimate reaches the threshold is looked up in the shard's
heavy-hitter table, a two-way table of 64 sets of full keys. A key that misses is
promoted into the table. Every key in the table has a context (SYN, ACK and payload
counts and a window count), and a small correlation state machine decides from the
context whether the key is under a SYN flood or an empty flood. When it is, the shard
sends a 192-bit alert back over a chain of shards to the alert port, toward the
mitigation action table. Every epoch all counters are halved, so the sketch forgets old
traffic.

Only accepted descriptors count (those taken in a cycle with ``desc_valid`` and
``desc_ready`` high), so backpressure cannot inflate a rate. Thresholds, seeds and the
epoch length are registers behind a request and acknowledge port on ``reg_clk``
(100 MHz, asynchronous to ``core_clk``). What is seen at the ports and registers,
with every field and address, is given in the Amalfi-FCOR interface document, which
this specification does not repeat.

The design is built in two levels on ASAP7: the shard partition ``fcor_shard``, hardened
once and placed six times (``u_shard0`` to ``u_shard5``, west to east), and the top level
``fcor``, which holds the hashing, dispatch, register and alert-port logic in a center
region between ``u_shard2`` and ``u_shard3``. The die is a 5:1 strip with the parser to
the north and the action table to the south.

The sizing parameter ``LANES`` sets the update lanes per shard. It is 2, which this
specification assumes unless it says otherwise. With ``LANES = 1`` a shard has one lane
that takes entries from both buses, and a descriptor whose two keys land in one shard is
dispatched over two cycles, source key first.

A worked example
^^^^^^^^^^^^^^^^

Take a SYN flood toward key D, with ``THRESHOLD`` at 1,024 and ``SYN_MIN`` at 16. Every
flood descriptor sends D to lane 1 of D's shard, and D's four counters climb by one per
descriptor. The 1,024th descriptor of the epoch brings the minimum to 1,024, so that
update looks D up. D misses, is promoted into its set with a fresh context, and the
update advances the context to a SYN count of 1. The fifteenth update after that has a
SYN count of 16 and no ACK, so it raises an alert that carries D, that descriptor's
timestamp and the counts. Further updates of D do not alert again until the context's
window of ``WINDOW_LEN`` updates ends and the context clears.

Top level
---------

Top pipeline
^^^^^^^^^^^^

The top level is a four-stage pipeline. Every stage is one register, and a stall holds
stages T1 to T3 while T4 waits for credits.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - T1
     - Ingress. ``desc_ready`` comes from a register. An accepted descriptor, a tick-only
       entry or a configuration entry takes the single input slot, so every entry enters
       the pipeline in one order. A two-entry skid buffer absorbs the cycle of latency of
       the registered ready.
   * - T2
     - H3 hash of both keys: AND with the seed matrix and an XOR tree per output bit,
       ending at four partial sums (one per 32-bit slice of the key).
   * - T3
     - Last two XOR levels of the hash, shard select (one-hot), row indices and set of
       both keys.
   * - T4
     - Dispatch. Credit check for the target lanes, then the bus launch registers.

The ingress holds ``desc_ready`` low while a configuration entry or a seed read is
waiting for a slot, while two ticks are pending, and while one tick is pending and the
timer expires again in the next cycle, because a descriptor carries at most one tick.

Hashing and sharding
^^^^^^^^^^^^^^^^^^^^

Each key k is hashed to 56 bits as the XOR of ``seed[i]`` over every bit i set in k. The
seed matrix has 128 rows of 56 bits (7,168 bits of core registers). From reset, row i
holds ``seed_reset(i)`` of the shared package (an xorshift of the row number), so the
block hashes evenly before software writes its own seeds. The low 16 bits are the shard
hash, and the shard is ``(h[15:0] * 6) >> 16``, which the top computes as
``(h << 2) + (h << 1)`` and takes bits 18 to 16. The set is ``h[5:0]`` and row r's index
is ``h[16 + 10r + 9 : 16 + 10r]``. A row index splits into the bank (bits 9:8), the word
(bits 7:2) and the counter in the word (bits 1:0).

The shard hash and the set share their low six bits. That is harmless: within one shard
the shard hash lies in a range of about 10,923 values, which covers all 64 sets almost
evenly.

A seed row is read back by sending a one-hot probe key (bit i set) through the source
hasher, which returns row i exactly and saves a 128-way read multiplexer over the
matrix. The probe takes an input slot like a configuration entry.

Key buses and credits
^^^^^^^^^^^^^^^^^^^^^

The source-key bus runs in the north channel and the destination-key bus in the south
channel, each from the center to both ends. An entry on a bus carries the key (or the
parameters of a configuration entry), the four row indices, the set, the flags, the
payload bit, the timestamp, the tick and configuration bits, and a valid and a has-key
bit for each shard. With two lanes the source key of every descriptor goes to lane 0
of its shard and the destination key to lane 1. When both keys land in one shard, both
lanes of that shard take one in the same bus cycle.

The top keeps a credit counter for every lane of every shard, reset to the lane buffer
depth of eight. A shard returns one credit pulse, from a register, for every entry it
takes from a lane buffer, and the top registers the pulses once more after the long
wires. An entry leaves T4 only when every lane it needs holds a credit, and it charges
one credit to each of them:

* a descriptor needs the source lane of its source shard and the destination lane of
  its destination shard;
* a tick, a configuration entry, or a descriptor that carries a tick, needs every lane of
  every shard (twelve credits). Lanes without one of the descriptor's keys take a
  tick-only entry in the same bus cycle.

A lane buffer that is full therefore never receives an entry. The credit round trip is
five cycles for ``u_shard2`` and ``u_shard3`` and seven for the other shards (see Derived
sizes and margins), so eight credits let a lane take a key every cycle with one to three
entries to spare for conflicts.

The far shards (``u_shard0``, ``u_shard1``, ``u_shard4`` and ``u_shard5``) take their
entries through a repeater stage (``fcor_bus_stage``) half way along the channel, and
return their credits and ``init_done`` through one more register. On the measured strip
the end shards' pins lie about 480 um from the launch register, and the first placement
of the top missed by 71 ps on that wire in one cycle. Each lane still receives its
entries in order, so nothing but latency and the credit round trip changes.

Epochs and the tick
^^^^^^^^^^^^^^^^^^^

The epoch timer in the top counts ``core_clk`` cycles. We number cycles from the end of
the core reset: cycle 0 ends with the first rising edge at which ``core_rst_n`` is high,
and a descriptor accepted at the edge that ends cycle n is accepted in cycle n. The timer
starts when the top's reset pipeline releases, five cycles later, so its first expiry is
cycle 5 + 65,536 = 65,541 with the reset ``EPOCH_LEN``. Each expiry loads the
``EPOCH_LEN`` in effect in that cycle, and the next expiry follows that many cycles
later.

Every descriptor accepted in an expiry cycle or later belongs to the new epoch. The
tick is sent at the expiry. It rides with the first descriptor accepted from the expiry
cycle on, or, when the slot is free, it takes the slot as a tick-only entry, so a tick
never waits for a descriptor and idle time halves the counters once for every epoch that
passed. Up to three ticks can be pending in T1.

The sketch is defined as if every counter were halved (rounding down) at the tick. Every
update of a descriptor of epoch n sees the counters after all updates of the epochs
before n and after every halving up to n. The shards make this exact with the tick
barrier and the sweep (see Tick barrier and sweep), so the halving point never depends on
the traffic.

Configuration entries
^^^^^^^^^^^^^^^^^^^^^

``THRESHOLD``, ``SYN_MIN``, ``EMPTY_MIN`` and ``WINDOW_LEN`` are used inside the shards.
A write to any of them makes T1 insert a configuration entry carrying all four values
(key bits 15:0 threshold, 31:16 SYN minimum, 39:32 empty minimum, 47:40 window length).
The entry goes to all twelve lanes like a tick, and each lane loads the values when the
entry reaches its L4. Every update behind the entry in that lane uses the new values, and
every update ahead of it the old ones. Because all lanes see the same entry order, the
switch point is one point in the sequence of accepted descriptors, the same for every
shard and lane.

A seed write changes the matrix at one clock edge, and entries pass T2 in order, so it
too switches at one point. ``EPOCH_LEN`` is loaded at the next expiry. The window in
which each write may take effect is given in the interface document, section Write
ordering. The reference model accepts every switch point in it.

Shard
-----

Shard pipeline
^^^^^^^^^^^^^^

An entry is registered at the shard's input pins, waits in its lane buffer if the lane
is busy, and passes twelve stages. L1 to L4 are the sketch, L5 to L12 the back end.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L1
     - Head register or pin register (the pin register feeds L1 directly when the buffer
       is empty), tick barrier, lookup-queue hold, compare with the updates in flight and
       the posted buffers, conflict check against the other lane, write plan, SRAM read
       address.
   * - L2
     - SRAM read and 4:1 bank select, or the value captured at L1. Epoch-tag read and
       write, choice of the registered write plan.
   * - L3
     - Forward mux, epoch halving, increments of both lanes, saturating add.
   * - L4
     - Write port or posted buffer. Threshold compare of the four new counters, lookup
       request register.
   * - L5
     - Lookup queue, round-robin grant of the key-table port.
   * - L6
     - Key-table read (256 bits), merge of a promotion one stage ahead, read of the set's
       valid and last-used flops.
   * - L7
     - Two-way 128-bit compare, hit or victim way, context read address.
   * - L8
     - Result, valid and last-used flops written, context read with forwarding,
       promotion write on the key-table port.
   * - L9
     - Correlation update (counts, window).
   * - L10
     - Flood detection, alert decision, context write.
   * - L11
     - Alert record pushed into the alert queue.
   * - L12
     - Alert hop merge into the ``alert_out`` register.

Stalls happen only at L1. Behind L1 nothing waits, except a lookup in its queue in
front of the key-table port.

The lane buffer is a head register and a ring of seven slots behind it. The pin
register, the head register and the ring never hold more than the eight entries that the
credits allow. L1 only ever reads the pin register (while the head register is empty) or
the head register. An entry that L1 does not take waits in the head register, later
entries queue in the ring, and the ring is read by a one-hot pointer a cycle ahead, when
the head register refills. The head register and every slot sit behind their own clock
gate, and a slot is clocked only when an entry is written into it.

A lane at L1 is held when its head is a tick that has not passed the barrier, when its
lookup queue holds four or more entries (up to four updates can already be past L1 when
the hold is seen, and the queue has eight entries), when the sweep has priority, before
the clear after reset has ended, when a counter read has waited 32 cycles, and when it
loses a conflict with the other lane.

Counting and L4
^^^^^^^^^^^^^^^

Each keyed entry increments one counter in every row, saturating at 65,535. L4 compares
each of the four new counters with the lane's threshold. All four at or above it means
the minimum is, and the update sends a lookup request with the key, set, flags, payload
bit, timestamp and the lane's SYN minimum, empty minimum and window length. L3 forms the
lane's own counter a second time, from the selected value before the add, and registers
it beside the word, so the L4 compare starts at a register rather than behind the adder.

The two lanes of a shard can run apart by up to 64 cycles of acceptance (their buffers,
conflicts, and the lookup-queue hold of one lane). An update's estimate can therefore
include or leave out the other lane's updates of descriptors accepted up to 64 cycles
before or after its own, where they share a counter. This holds also when the source and
destination are the same key. The key is counted twice in any case, and when both lanes
reach L1 together both updates see both increments, but a lane with a backlog sees the
other's increment only later. Counter values do not depend on this order, since
increments commute within an epoch.

Within one epoch the estimates of one key in one lane never fall. The reference model
uses this to keep the set of allowed outcomes small: once an update of a key has looked
it up, every later update of that key in that lane with the same threshold does too.

Forwarding and history
^^^^^^^^^^^^^^^^^^^^^^

Every bank has one read and one write port, and an update reads its word at the end of
L1, gets it in L2, adds in L3 and writes the whole word in L4. The macro leaves a read of
a word written on the same edge undefined, so no update ever uses such a read.

L1 compares the word of each lane with the updates of both lanes in L2, L3 and L4, with
each bank's posted buffer and with the sweep's write. Each lane has two candidate words,
the head register's and the pin register's, and every row compares both in parallel.
Copies of the head-full flag, one per group of compares, then pick the results, so the
compares start at registers. A match suppresses the read, and the value comes from the
youngest match:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Match at L1
     - Value taken
   * - An update in L2
     - Its result, from the L4 register when this update is in L3
   * - An update in L3
     - Its result, from the history register (one word per lane behind L4) when this
       update is in L3
   * - An update in L4
     - Its result, captured at L1 into the L2 register
   * - The posted buffer of the bank
     - The buffered word, captured at L1
   * - The sweep writing the word
     - The halved read data, captured at L1
   * - None
     - The SRAM read

L3 halves the value when the word's epoch tag is older than the update's epoch, then
adds the increments. The tag is read in L2 and written at the end of L2, both from L2
registers that hold the word's row and column in the tag array (16 by 16 per sketch
row) decoded one-hot at L1. In L2 the array therefore holds exactly what it would hold
one cycle earlier with the writes done at L1. The mux selects are computed in L1 and L2,
so the loop in L3 is one AND-OR mux, the halving shift and a 16-bit saturating add on
each counter.

This covers the case of DR1 in the design review (a flood that pauses for one to three
cycles). A write leaves the forwarding reach only when it is in the SRAM: a word is
matched while it is in L2, L3 and L4, and while it sits in the posted buffer. Every
update whose read could not see a write finds that write in one of them, so no history
deeper than one word per lane is needed.

Same-word updates of both lanes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When both lanes admit an update of the same word in the same cycle, they go together.
L3 applies both increments (two on a counter that both share), lane 0 writes the word
once, and both lanes forward the combined value. A flood whose source and destination
share a word therefore never stalls on it.

Posted write buffers and their reservation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each bank has a one-entry posted write buffer, and L1 plans each bank's write port and
buffer three cycles ahead, for the cycle in which its updates will be in L4. The planned
buffer word is always the word of an update now in L2, so the plan keeps only a valid
bit and a lane flag for each bank: the planned word is the L2 address of that lane. The
compare of a new word with the L2 addresses, which L1 makes anyway, then also tells
whether it is the planned word. For each bank, L1 decides:

* a word planned for the buffer by the previous cycle that no new update replaces drains
  through the port, and any new write to the bank is posted;
* a new write to the planned word replaces it in the buffer (a later write to the
  buffered word always replaces it);
* two new writes, none to the planned word, take the port and the buffer, and the lane
  whose value was forwarded is the one posted;
* while the sweep is active in the bank, a lone write is posted, so the port stays free
  for the sweep;
* otherwise a write takes the port.

The conflict with the other lane is known last in L1, so the plan for the write stage
(port, buffer and drain of every bank) is made both with and without the losing lane,
registered for both outcomes, and picked at L2 by the registered conflict. Only the
valid bit and lane flag, which L1 reads again in the next cycle, are picked in L1.

A posted word lives one cycle unless posted again, so a buffer is never full when a
write needs it. L1 holds one lane when both lanes need one bank, for different words,
and the buffer is planned for a third word, because that case would need two buffer
entries. This reservation at L1, three cycles ahead, replaces a check of the buffer at
L1 alone, which would miss the writes already in L2 and L3 (review case R2).

Read suppression
^^^^^^^^^^^^^^^^

A word in flight is never read again. In a single-destination flood the flood's reads
are all suppressed after the first, and its writes fold into the posted buffer whenever
the port is wanted, so the bank ports stay free for the other lane and the sweep.

Conflicts and the age rule
^^^^^^^^^^^^^^^^^^^^^^^^^^

Two updates from different lanes conflict when they need the same bank's read port (two
reads of different words in one bank) or the case above at a posted buffer. The head
that has waited longer at L1 wins, and lane 1 wins a tie. The wait count saturates at
seven, which is enough because the loser's count rises while the winner's restarts at
zero with its next head. The loser stays at the head of its lane buffer, which is the
conflict buffer, and ``CONFLICTS`` counts one for each lane and cycle held this way.

Tick barrier and sweep
^^^^^^^^^^^^^^^^^^^^^^

Each word has a one-bit epoch tag in flip-flops (1,024 per shard). A lane whose head
carries a tick holds at L1 until every lane of the shard has its tick at the head and
the previous sweep is done. In that cycle the shard flips its epoch, the tick entries
pass, and ``EPOCH`` counts one. Because every lane waits, no update of epoch n can pass
an update of epoch n-1 of the other lane (DR3).

The sweep then halves every word not yet touched in the new epoch. Each bank has its
own pointer, which starts three cycles after the change, skips words whose tag is
already current, and reads a word in a cycle when the bank's read port and write port
are free. The halved word is written in the next cycle. An update of a word that is not
yet swept halves it on its way through L3 and sets its tag. The sweep normally ends
about 70 cycles after the change.

If a lane reaches its next tick before the sweep has ended, the sweep takes priority:
all lanes are held and ``SWEEP_STALLS`` counts those cycles. Traffic that keeps one
bank's read port busy in every cycle (one lane's keys on words of one bank that are not
in flight) holds that bank's sweep, which then takes priority at each tick for up to
about 65 cycles. At the minimum epoch of 256 cycles that holds the lanes for up to
about a quarter of the cycles, beside the bank conflicts of such traffic; the counts stay
exact.

After reset the same engine writes zeros to every word, one word per bank per cycle for
64 cycles with no traffic admitted, and ``init_done`` rises when that clear ends.

Counter reads
^^^^^^^^^^^^^

A management read of ``COUNTER[r][c]`` waits until the word is not in L2 or L3, then
takes the word from L4, from the posted buffer, or from the bank when its read port is
free. The value is halved when the word's tag is older than the shard's epoch, so a word
not yet swept reads as defined at the current epoch. A read that has waited 32 cycles
holds the lanes until it gets the port, so a read ends within about 40 cycles.

Key table and contexts
^^^^^^^^^^^^^^^^^^^^^^

The key table is one fakeram7_64x256: the set is the address, and the two ways are the
two 128-bit halves. Valid and last-used bits are flip-flops, so a core reset empties the
table. Each lane has a lookup queue of eight entries in front of the single port, and
the lanes are granted round robin. Lookups of one lane stay in order. Their order
against the other lane's is free.

L7 compares the key with both ways. A hit marks its way as used last. A miss promotes
the key into way 0 if it is invalid, else into way 1 if it is invalid, else into the
way not used last, and marks that way as used last. A promotion writes the whole set in
the cycle after its L7, taking the port ahead of every lookup, with the other way's key
copied from its own read data. A lookup of the same set that read the RAM before that
write lands sees the promoted key through a merge at L6 and L7. The valid and last-used
flops are read at L6 and written at L8 from the registered result. The two lookups ahead
of a reader, in L7 and L8 when it reads, have not yet written them, so their updates are
merged in: the one in L8 at the L6 read, the one in L7 at the compare. Every set compare
behind these merges is registered a cycle early, when the two lookups were one stage
apart further up, so no compare stands in front of the merge. Later lookups therefore
always see the promotion. A key is never promoted twice, and a promotion never erases
another.

Contexts are 64 bits (57 used) in two fakeregfile_64x64 macros, one per way, addressed by
set. At most one context update starts each cycle, so each update must see the one right
ahead of it. L8 forwards the context from L10 (being written) and L11 (written in the
cycle before, which the macro's read cannot see), and L9 loops its own result back in one
cycle. The set compares for this forwarding are registered at L7. In L9 each count is
stepped twice in parallel, from the loop's own result and from the value read at L8, and
the loop and clear selects follow the incrementers, so the loop runs from a register
through one incrementer and two multiplexers. The alerted bit is settled at L10, where
the queue room is known, so it is forwarded there from L11 and L12 instead. A promotion
starts from a zero context.

The correlation rule of an update is:

* add one to the SYN count when SYN is set and ACK is clear, one to the ACK count when
  ACK is set, one to the payload count when the payload bit is set (each 16 bits,
  saturating), and one to the 8-bit window count;
* flag a SYN flood when the new SYN count is at least ``SYN_MIN`` and more than twice
  the new ACK count, and an empty flood when the new payload count is zero and the new
  window count is at least ``EMPTY_MIN``;
* raise an alert when either is flagged and the alerted bit is clear, and set the
  alerted bit when the alert is queued;
* clear the whole context when the new window count is at or above ``WINDOW_LEN``.

"At or above" matters when ``WINDOW_LEN`` is lowered below a context's window count: the
next update then clears it. The parameters are those that the update carries from its
lane.

Alerts and the chains
^^^^^^^^^^^^^^^^^^^^^

L10 decides whether an alert fits the shard's alert queue (four records). The room is
computed from registered state, counting the record pushed in the same cycle and not a
pop, so the decision never waits on the chain. An alert that does not fit is dropped,
``DROPS`` counts it and the alerted bit stays clear, so the next update of the key that
flags raises it again. Alerts never stall the lanes.

The alert chain runs from each end shard toward the center. Each hop merges the alert
from its outer neighbour with its own queue's head into the ``alert_out`` register,
round robin when both wait. Every select of the merge comes from registered state (the
round-robin pointer, the skid buffer's valid and the queue's count), so the chain input
passes only a 2:1 multiplexer into ``alert_out`` and reaches the valid flops, and a hop
costs one cycle (DR11). The input ready comes from a register, so an alert accepted while
the merge is taken parks in a one-entry skid buffer and the ready falls until it has
moved on.

The output ready is registered too, so it enables no register at the hop. The output
register loads its next alert on every edge, and a hold register keeps the alert shown
in the cycle before. When the registered ready shows that the shown alert was not taken,
``alert_out_valid`` is low for one cycle and the same alert is shown again in the next,
while an alert loaded behind it waits in the hold register. For example, alert A is
shown in cycle t and the inner neighbour's ready is low. Valid is low in t+1, A is shown
again in t+2, and an alert B that the hop had already taken from its queue follows A.
On the chain between shards ``alert_out_valid`` can therefore fall before its alert is
taken, and ``alert_out_data`` can change while valid is low. Every receiver (the next
hop, or a skid buffer at the center) takes an alert only in a cycle with valid and
ready both high, so no alert is lost or shown twice. Only the top's alert port keeps
valid and data stable until the alert is taken. Under backpressure a hop holds two
alerts in its output and hold registers and one from its outer neighbour in the skid
buffer.

At the center, the west and east chain ends each enter a two-entry skid buffer, are
arbitrated round robin and drive ``alert_valid`` and ``alert_data`` from a register.
The arbiter favours the chain that it did not serve last, and after a core reset the
west chain. So when the first alerts after a reset reach the center from both sides in
one cycle (from ``u_shard2`` and ``u_shard3``, raised by one descriptor), the west alert
is shown first and the east one in the next cycle.

Which alerts are dropped under alert backpressure depends on ``alert_ready`` and on the
arbitration. The allowed outcomes are those of the interface document, section Alert
outcomes. With ``alert_ready`` held low, a shard keeps at least the four alerts of its
queue, and more as far as the hops and buffers toward the port have room, and drops
every further one. With ``alert_ready`` high, a
shard with alerts waiting drains on average one record every eight cycles (it gets half
of its hop, and its hop half of the next, down to the port). A retry on the chain leaves
valid low for a cycle at that hop, so single records can fall a few cycles behind that
rhythm. A shard drops no alert unless it raises more than three alerts beyond one
for every eight cycles of some interval. The testbench's workloads stay below that.

The management chain follows the alert chain. A request carries a hop count, the shard
that receives zero answers, and the others pass it outward with one less. The request
fields load on every edge and mean something only with their valid, so the request
valid enables no register. Status counters answer in the cycle after the request,
counter reads when the sketch returns the value. Only one request is outstanding, so a
response from outside never meets a local one, and each hop keeps a registered flag
that a request has gone outward. That flag selects the response input into the response
register, so the response input passes only a 2:1 multiplexer.

The status counters are 32 bits wide and step as two 16-bit halves. The carry into the
upper half comes from flags, registered a cycle ahead, that the lower half is one or two
steps from wrapping, so the count stays exact and no carry runs through all 32 bits.

Registers and the clock crossing
--------------------------------

Register front end
^^^^^^^^^^^^^^^^^^

The front end on ``reg_clk`` copies a host request into held registers and raises a
transfer request toward the core. The core side synchronizes it with two flip-flops,
samples address and data in the next cycle (they are held stable until the request
falls), performs the access, and raises its acknowledge. The front end synchronizes the
acknowledge, raises ``reg_ack``, and completes the four-phase handshake with the host.
Top registers are answered by the core side, shard registers over the management chain.
Writes to shard registers are acknowledged and do nothing.

The front end completes a transfer only on an acknowledge seen while the core is out of
reset (DR5). The core's reset state enters ``reg_clk`` through a reset synchronizer
(asserted at once) and passes two further plain flip-flops before the front end uses it,
so it never changes inside running ``reg_clk`` logic between edges (review case R4). The
synchronized acknowledge is delayed by the same two flip-flops, so an acknowledge
captured just before a core reset is judged together with the reset state it was
captured under. While the core is in reset the front end keeps its request up, and the
core performs it after the reset ends.

After a reset of the register domain the delayed acknowledge reads as high until the
core side has dropped its own, so the front end starts no request until the core side
has finished its half of the old one. A core side whose request falls before the access
ends finishes without an acknowledge.

Crossings
^^^^^^^^^

Every signal that crosses between the clocks is either a two-flop synchronizer
(``fcor_sync2``, or ``fcor_reset_sync`` for reset states) or is held stable by the
handshake while the other side samples it (address, write data, read data). Each
crossing path is constrained to one ``core_clk`` period.

Resets
------

Each reset is synchronized in its own domain by two DFFASRHQNx1 stages, asserted at once
and released on the second clock edge. Behind them every flip-flop has a synchronous
reset. The core reset then passes three more stages and a final stage with one copy per
shard and one for the top, all releasing on the same edge, and each shard registers it
once more at its pin. ``desc_ready`` and ``alert_valid`` are gated by the synchronizer
output as well, so they fall as soon as the reset asserts. ``reg_ack`` is gated by the
register domain's synchronizer output in the same way. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Reset
     - Minimum length
     - Why it suffices
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 5 ``reg_clk`` cycles (50 ns), whichever is longer
     - Every core flop has been cleared by the third edge after assertion (the final
       reset stage and the shard's pin register each take one edge, and the flop one
       more), so 64 cycles leave a wide margin. The register front
       end must see the reset through its synchronizer and two plain stages, four
       ``reg_clk`` edges, so that no transfer completes while its effect is undone.
   * - ``reg_rst_n``
     - 5 ``reg_clk`` cycles and 64 ``core_clk`` cycles
     - The front end's flops clear within two ``reg_clk`` edges. The transfer request
       falls with them, and the core side sees the fall after its two-flop
       synchronizer and drops its acknowledge within a few ``core_clk`` cycles.

A core reset alone clears every core register. Seeds, thresholds and the epoch length
return to their defaults, the sketch is cleared by the sweep engine, the key tables are
emptied, and contexts, queues, credits and counters clear. ``desc_ready`` is low from the
assertion until every shard has ended its clear. The first descriptor can be accepted in
cycle 75 (seven edges of synchronizer, reset pipeline and shard pin register, 64 of
clear, and four registers to ``desc_ready``: the shard's ``init_done``, the register on
its way to the center, ``init_ok`` and ``desc_ready``). A register request that is pending when the core reset asserts, or
arrives during it, is held and performed after the reset. A request whose acknowledge
the front end had already seen while the core was running completes normally, and its
effect is lost to the reset like every other core register.

A register reset alone clears the front end. ``reg_ack`` is low during it and a pending
request is abandoned. If the core had already performed a write, the write stays
performed. Descriptor and alert traffic is not affected.

Clocks and test
---------------

``core_clk`` enters on the west edge and is carried to the center, where a balanced tree
drives the center logic and a trunk in a channel drives each shard's clock pin. The
top's tree allows for the shard clock latency that the shard's timing views give. Port
budgets (320 ps in, 285 ps out) count from the mean clock arrival at the port
registers, which must lie within 5% of the period (36 ps) of that mean (DR12). The
insertion at each corner is given in the integration notes. SRAM clock pins are balanced
with the flip-flops that drive them. ``reg_clk`` clocks only the register front end.

Clock gates are ``fcor_icg`` (an ASAP7 ICG behind the wrapper). In the top they gate the
seed rows (one gate per row half), the configuration registers, the T2 and T3 stage
registers and the bus launch registers. In a shard they gate each lane buffer's head
register and each of its seven ring slots, the lane payload registers of L2, L3 and L4,
the lane configuration registers and the lookup request registers, 26 gates in all.
Each enable is a register or a superset of the entries that move, so no gate waits for
the L1 decision. In test mode every gate's test enable is on.

Every flip-flop is a scan flip-flop except the reset synchronizer stages
(DFFASRHQNx1, DR7), which the reset pins bypass in test mode. The modes are ``func`` and
``shift`` (scan shift with both clocks at 10 ns).

Each shard has eight chains of about equal length, stitched by location after global
placement, and the RTL ties a shard's ``scan_out`` low. Top chain i runs from
``scan_in[i]`` through chain i of ``u_shard0``, ``u_shard1``, ``u_shard2``, ``u_shard5``,
``u_shard4`` and ``u_shard3``, then through the top's own flops to ``scan_out[i]``. The
east shards are mirrored, so their ``scan_in`` faces east: the chain crosses the center
once, to ``u_shard5``, and then runs inward between abutting pins. SDFH has only a QN
output, so every link of a chain inverts, and the stitching ends a chain with an
inverter or a buffer so that each chain is non-inverting from its input port to its
output port, at the shard and at the top. A synchronizer's two stages stay together in
a chain, in order, and no chain ends on a synchronizer's first stage. A shift simulation
of each placed netlist requires every chain to deliver a pattern non-inverted after
exactly its length in clocks (the Tools notes, section Steps, give its command).

Memories
--------

The memory release withdraws the 128x64 two-port macro on which the sketch rows and the
context table were drawn. Both are rebanked onto the 64x64 two-port macro at the latency
the old banking had.

.. list-table::
   :header-rows: 1

   * - Structure
     - Macro
     - Per shard
     - Latency
   * - Sketch, 4 rows of 4 banks
     - fakeregfile_64x64
     - 16
     - read in L1 to L2, bank select inside L2
   * - Contexts, one bank per way
     - fakeregfile_64x64
     - 2
     - read in L7 to L8, as before the release
   * - Key table
     - fakeram7_64x256
     - 1
     - read in L5 to L6

A sketch row was two 128x64 macros of 512 counters each, and is now four 64x64 banks
of 64 words of four counters. The bank is chosen by index bits 9:8, so the rebanking
adds a 4:1 select of 64-bit words after the macros' read data, inside the L2 cycle. No
stage is added: the 24-cycle latency bound leaves no room for one, and the read-cycle
budget below shows that the select fits. The context table was one 128x64 macro of 128
contexts and is now two macros addressed by set and selected by way, which L7 knows
before the read, so no select is added there.

Every macro sits behind a wrapper (``fcor_regfile_64x64``, ``fcor_ram_64x256``), with the
write mask tied to all ones. Read-during-write to the same address is undefined in the
macros, and the design forwards instead. The six shards hold 114 macros, and no netlist
or database contains the withdrawn macro. The macros' Liberty views are typical only,
with a 10% derate, so every SRAM timing figure below is an estimate.

Floorplan
---------

The die is a 5:1 strip between the parser (north) and the action table (south), fixed at
RTL freeze. From west to east it holds ``u_shard0`` to ``u_shard2`` in orientation R0,
the center region, and ``u_shard3`` to ``u_shard5`` in MY, so every shard's inner edge
faces the center::

    +------------------------------ north channel (src bus) ------------------------------+
    | u_shard0 | u_shard1 | u_shard2 |  center  | u_shard3 | u_shard4 | u_shard5 |
    |    R0    |    R0    |    R0    |   top    |    MY    |    MY    |    MY    |
    +------------------------------ south channel (dst bus) ------------------------------+

The shards fill the height between a north and a south channel, each a plain channel
of at most 12 um. The shards use M1 to M6 and are obstructions to the top on those
layers, and M7, the top's only signal layer over a shard, runs north-south, so every
east-west top wire runs in a channel. The north channel carries the source-key bus and
the south channel the destination-key bus, each about 220 wires on each side of the
center. Gaps of about 3 um between neighbouring regions carry the alert chain, the
management chain and the scan hops, whose ports sit at matching heights on each shard's
east and west edges (M4), so abutting copies connect straight across.

A shard has its source-lane pins on the north edge and its destination-lane pins on the
south edge (M5, one track each, spread over the edge), the chain ports on the east and
west edges, and its clock pin at the middle of the edge facing the trunk. The sketch
banks stand in four columns, one per row, paired so that each pair's pin edges face a
shared channel where that row's read-modify-write logic sits. The key table and the two
context banks sit toward the inner edge with their pins facing the back end. The
macros' pins are on one edge (M4) and need hold buffers, so every pin edge gets room for
them.

The descriptor pins are on the north edge and the alert pins on the south edge, both
over the center region and so inside the middle third. The register port, the clocks,
the resets and the test pins are on the west edge. Utilization is measured over each
level's own placeable area (the center region for the top), starting at 63%.

Power comes in on M8 and M9 from bumps over the die. Each bump is modeled as its pad's
patch of M9, at a pitch that the power plan derives, never as the whole strap. M7
straps over the shards land on the shards' M6 supply pins. Inside a shard, M1 and M2
rails feed M5 straps at a 2.7 um pitch and M6 straps at 5.4 um, and each macro gets its
own M5 straps, 0.216 um wide at 1.8 um, dense enough to tap every M4 supply bar. The
section IR drop derives these pitches. The static IR-drop limit of 3% per
rail is split as 0.75% inside a shard and 2.25% at the top, because the drops of the
levels add (DR10).

Derived sizes and margins
-------------------------

The plan's figures below were derived from its counts and the kit's views before any
RTL existed. Where a run has measured a figure since, the run is named and its figure
replaces the plan's. Figures that rest on the typical-only SRAM Liberty, or on a
placement without a clock tree or routing, are estimates.

Cells per level
^^^^^^^^^^^^^^^

The plan sized the top from the seed matrix and the two hashers. The matrix is
128 x 56 = 7,168 scan flip-flops at 0.3645 um2, or 2,613 um2. Each hasher has 56 output
bits, each an AND of 128 key bits with a seed column and a 128-input XOR tree, about
128 + 127 = 255 cells, so the two hashers are 2 x 56 x 255 = 28,560 cells at about
0.095 um2, or 2,702 um2. Together that is 35,728 cells. The T1 to T4 registers (about
1,900 bits), the alert port (about 800 bits of skid buffers and output register), the
credit counters and the register block brought the plan to about 38,000 synthesized
cells and 6,400 um2, and about 43,000 placed cells once scan, hold buffers and the tree
are in.

The plan's estimate of a shard's flip-flops, updated for the RTL's lane buffer, write
plan and alert hop:

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
   * - Pin registers, 2 lanes x 218 bits
     - 436
   * - Lane buffers, 2 x (head register and seven slots) x 218
     - 3,488
   * - Epoch tags
     - 1,024
   * - Row pipelines L2 to L4 and history, 4 rows x 2 lanes x 322
     - 2,576
   * - Posted buffers and plans, 4 rows x 4 banks x 74
     - 1,184
   * - Entry pipeline L2 to L4, 3 x 2 x 175
     - 1,050
   * - Lookup requests and queues, 2 x 9 x 208
     - 3,744
   * - Key-table and context pipelines, valid and last-used bits
     - 1,950
   * - Alert record, queue and hop (output, hold and skid), 8 x 192
     - 1,536
   * - Status counters, management hop, sweep
     - 600
   * - Total
     - about 17,600

The plan put the shard at 44,000 placed cells: the flip-flops above and about 26,500
cells of logic and buffers.

The first synthesis corrected these counts (DR8). In the runs table, synth_3 gives the
shard 76,936 cells (17,768 of them flip-flops, 11,188 um2) at ``LANES = 2`` and 61,173
at ``LANES = 1``, and the top 44,044 cells (7,035 um2). Placement repair brought the
shard to 84,446 cells (place_4, a factor of 1.10 over synthesis) and the top to 54,042
(top_place_4, with taps and the channels' repeaters). ``LANES = 1`` would leave the shard
far from 44,000 as well and forfeits the throughput target, so ``LANES`` stays 2 and the
planned size is corrected instead. The specification's limits plan 88,000 cells for the
shard and 76,000 for the top, and sign-off accepts up to 1.5 times the plan in the
synthesized netlist.

The timing work on the sketch and the back end since synth_3 added copies of the L1
fields, write plans for both conflict outcomes, the hop's hold register and the
registered chain selects. The RTL as it now stands synthesizes to about 84,000 cells for
the shard (about 20,000 flip-flops) and about 44,000 for the top, a figure the runs
table has yet to record. At the factor of placement repair the shard would place at
about 92,000 cells (estimate), above the 88,000 planned but within what sign-off runs.

Macro area and shard outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From the kit's LEF views a fakeregfile_64x64 is 8.36 x 28.0 = 234.1 um2 and a
fakeram7_64x256 is 33.25 x 46.8 = 1,556.1 um2. A shard holds
18 x 234.1 + 1,556.1 = 5,770 um2 of macros.

The plan gave the shard about 9,030 um2 of cells, which at 63% utilization and with the
macros is 20,100 um2, or about 134 x 150 um at the full height between the channels. The
outline script sizes the shard from the synthesized cell area instead. From synth_3
(11,188 um2 of cells) it gives a shard core of 151.1 x 178.2 um and a shard of
153.7 x 180.9 um, both taller than planned.

Die and center region
^^^^^^^^^^^^^^^^^^^^^

The plan put the top at about 7,240 um2 placed, which at 63% over the 144 um of usable
height gave a center region about 80 um wide (DR9) and a strip of about 905 x 178 um.
The outline script sizes the center region from the top's own synthesized cells at the
same utilization and solves for a 5:1 strip with 12 um channels and 3 um gaps. From
synth_3 (7,035 um2) the center region is 62.7 x 178.2 um, narrower than planned because
the strip is taller and the top's cells take less area than the plan estimated, and the
strip is 1,005.8 x 204.9 um. After placement repair the center region is at 62.5%
(top_place_4). The outline is fixed at RTL freeze from the synthesis of that RTL.

Channel tracks
^^^^^^^^^^^^^^

On each side of the center, a bus carries the key (128), the row indices (40), the set
(6), the flags (8), the payload bit, the timestamp (32), the tick and configuration bits
(2), a valid and a has-key bit for each of the three shards on that side (6) and their
three credit returns, or 226 wires. A 12 um channel has 12 / 0.048 = 250 M4 tracks and
12 / 0.064 = 187 M6 tracks, both running east-west, or 437 in all. The bus takes 52% of
them, which leaves room for the repeaters' pin access and for the clock trunk.

Read-cycle budget
^^^^^^^^^^^^^^^^^

The L2 path runs from the macro's clock through its read data, the 4:1 bank select and
the 2:1 capture select into the L3 register.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 714
   * - Setup uncertainty
     - -21
   * - Macro clock to data, 218 typical plus 10% (estimate)
     - -240
   * - Bank select and capture select, three gate levels at the slow corner
     - -45
   * - Wire from the macro pins to the row's logic channel
     - -35
   * - Flip-flop setup
     - -25
   * - 5% OCV on the data path
     - -16
   * - Slack (estimate)
     - 332

The other side of the read is L1, which ends at the macro's address pins with a setup of
50 ps (typical, estimate). L1 has 714 - 21 - 50 - 55 (launch clock to output, derate) =
about 590 ps for the compares, the write plan and the address mux. The rebank record
lists each bank's read-cycle slack from the routed shard.

Key-bus wire budget
^^^^^^^^^^^^^^^^^^^

A bus entry has one cycle from the launch register in the center to the shard's pin
register. The farthest pins are those of ``u_shard0`` and ``u_shard5``. In the strip of
the first synthesis they lie about 350 to 430 um from the launch registers when the pins
are spread over the inner half of their north or south edge, and 500 um at worst. After
the launch register's clock to output (about 50 ps), setup (25 ps), uncertainty (21 ps)
and derate (about 30 ps), about 590 ps is left. A repeated M6 wire at the slow corner
costs roughly 60 to 70 ps per 100 um (estimate, to be replaced by the first routed top),
so 500 um takes about 325 ps and leaves about 265 ps.

Credit round trip and lane-buffer depth
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - t
     - The top launches an entry and charges a credit
   * - t+1
     - The shard's pin register takes it
   * - t+2
     - L1 takes it from the (empty) lane buffer, the credit register is set
   * - t+3
     - The top registers the returned credit
   * - t+4
     - The credit counter and its has-credit register are updated
   * - t+5
     - The credit can be spent again

The round trip is five cycles for the near shards. The far shards add the repeater
stage on the way out and the credit register on the way back, seven cycles, so a lane
that takes one entry a cycle needs five or seven credits. With eight, three more entries can wait in the buffer while the lane is held
by a conflict, the barrier or the lookup-queue hold before the top stops.

Latency
^^^^^^^

The uncontended latency from the cycle in which a descriptor is accepted to the first
cycle of ``alert_valid`` for the alert it raises:

.. list-table::
   :header-rows: 1

   * - Stages
     - Cycles
   * - T1 to T4
     - 4
   * - Bus to the shard's pin register (2 through the repeater stage for the far shards)
     - 1 or 2
   * - L1 to L12 (the pin register feeds L1 directly)
     - 12
   * - Alert chain hops, 0 for ``u_shard2`` and ``u_shard3``, 2 for the end shards
     - 0 to 2
   * - Top skid buffer and output register
     - 2
   * - Total
     - 19 to 22

The bound is 24 cycles for every shard, which leaves two cycles of margin at the end
shards. The testbench measures 22 cycles at the worst shard (``test=latency``).

Throughput
^^^^^^^^^^

The ingress accepts one descriptor a cycle, and ticks cost no cycle because they ride
with descriptors. Only configuration entries and seed reads take an input slot, one per
register write or seed read.

In a random mix each lane gets a key in about one cycle in six. Two lanes of a shard meet
at one bank in about one cycle in 50, and the loser waits a cycle in its buffer, which
never fills. The block sustains 1,000 descriptors per 1,000 cycles (1.4 G/s).

In a single-destination flood, lane 1 of the flood's shard takes a key every cycle.
Its reads are suppressed and its writes fold into the posted buffers, so source keys in
the same banks still find free read ports, the flood's lookups get the key-table port
every cycle except after a promotion, and the flood never stalls. This workload also
sustains 1,000 descriptors per 1,000 cycles. With ``LANES = 1`` both workloads would fall
to about 1,000 / (1 + 1/6) = 857, because a sixth of the descriptors need two cycles in
one shard.

A flood of descriptors whose source and destination are the same heavy key needs two
lookups a cycle in one shard against one key-table port, so it runs at about half rate
once the key is above the threshold. It is not one of the required workloads.

Minimum epoch and the sweep
^^^^^^^^^^^^^^^^^^^^^^^^^^^

An idle bank is swept in 3 + 64 + 1 = 68 cycles. In a random mix the lanes use about one
read cycle in twelve of each bank, and in a flood the flood's reads are suppressed and
its writes are posted while the sweep runs, so a sweep takes about 75 cycles. The lane
backlog adds at most the eight entries of a lane buffer and the hold of a lookup queue,
about 16 cycles. The minimum epoch of 256 cycles is more than three times the sum, so
the sweep has priority over the lanes only at epochs near the minimum under unusual
traffic.

IR drop
^^^^^^^

The plan sized the grid for about 1.6 W/mm2 in a shard (22.2 mW of SRAMs at the power
table's figures and about 0.8 W/mm2 of logic). The shard's whole sign-off run on its
ECO'd layout (shard_eco_1) measured 203.9 mW at the workload over 0.0298 mm2, or
6.9 W/mm2, about four times the plan. Of that, the 19 SRAMs draw 164 mW: besides the
power table's 1.1 mW, the macro Liberty charges the clock-pin energy of both ports of
every bank in every cycle, 8.8 mW a sketch bank in all. The grid is derived from the
measured figure. The top draws 1,237 mW (six shards at their own run's 203.9 mW and
13.9 mW of the top's cells, from the top's power check on top_eco_1), 5.6 W/mm2 over
its die, or 1.77 A a rail at 0.7 V.

The upper layers of the kit have about 0.36 ohm a square, so a strap's share of its
layer sets the grid's resistance. M8 and M9 carry nothing but the supply and the kit
caps both at 2 um, with 1 um between long edges, so 1.8 um straps at 2.8 um are the
densest they can be. M8 alternates VDD and VSS at that pitch, 32% of the layer for
each rail (1.1 ohm a square across the strip). On M9 each column of bumps gets six
such fingers of its rail, which run the full height (22% of the layer, 1.6 ohm a
square). The bumps of one rail stand 50 um apart in rows and columns, with the other
rail's columns halfway between, 84 VDD and 80 VSS bumps in four rows. Each bump draws
about 22 mA. On a sheet of about 1.3 ohm a square fed at 16 um pads on a 50 um grid,
the spread from the pads costs some 0.2 x J x p^2 x R = 0.2 x 8.1 A/mm2 x 2,500 um2 x
1.3 ohm = 5.3 mV, or 0.75% (estimate), and a 70 um pitch would double it. The rest of
the top's 2.25% share is left for M7 and the top's own rows.

The top's own rows draw about as much per area as a shard's, so they get the shard's
pitches: M5 at 2.7 um and M6 at 5.4 um, where the first layout had 10.8 um on both.
Inside the shard, the first layout's M5 straps at 5.4 um left a cell's M2 rail up to
4.9 um from its nearest via stack beside a bank's halo, and the banks' own supply
nodes fed through 0.12 um macro straps; at 2.7 um for the core and 0.216 um at 1.8 um
over the macros, the shard read 0.57% on VDD and 0.53% on VSS in a trial layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - First layout
     - Present grid
   * - Shard
     - 0.75% (5.3 mV at 0.7 V)
     - 1.19% VDD, 1.27% VSS (shard_eco_1, sign-off)
     - 0.57% VDD, 0.53% VSS (grid trial 2, sign-off's ir check)
   * - Top
     - 2.25% (15.8 mV at 0.7 V)
     - 6.24% VDD, 7.72% VSS (top_eco_1, sign-off)
     - 1.48% VDD, 1.67% VSS (make grid-drop on top_eco_9); 4.25% VDD, 3.90% VSS in
       sign-off's analysis of top_eco_9

Sign-off's drop analysis draws a shard copy's whole current at the middle of each of the
copy's M6 supply pins, so at the top its worst points are the copies' center lines, where
each copy's 290 mA a rail crowds onto one short run of pin and then spreads sideways on M8.
A grid built for that line (M7 straps astride it, bump columns 5.5 um beside it) brought
the reading to 3.12% and 2.63%, which no strap within the kit's widths brings under 2.25%.
The flow's own analysis spreads each copy's current over its pins, as the copy draws it,
and ``make grid-drop`` judges the top's share with it.

Verification
------------

The reference model (``model/fcor_model.py``) follows this specification at the level of
transactions. It takes the accepted descriptors with their cycles and the register
accesses with the cycles of ``reg_req`` and ``reg_ack``, and gives every counter,
estimate, lookup, promotion, context and alert. Where this specification leaves an order
free it gives bounds or the set of allowed outcomes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Free order
     - How the model accepts it
   * - A register write during traffic
     - Every switch point in the write's window
   * - An ``EPOCH_LEN`` write whose window holds an expiry
     - One result for each tick schedule
   * - The other lane's updates within 64 cycles
     - Estimate bounds, and a lookup that may or may not happen when the threshold lies
       between them
   * - The lookup order between the lanes
     - Every order of the two lanes' lookups of one set whose descriptors were accepted
       within 64 cycles of each other
   * - Alert drops under backpressure
     - Every choice of drops that gives the observed alerts of each set in order, with
       the shard's drop count
   * - A register read during traffic
     - The values held between 96 cycles before the request and the acknowledge

The testbench is written from this specification and checks the design against the
model. It measures accepted descriptors per 1,000 cycles for the random and flood
workloads, the uncontended alert latency of every shard, and the conflict and sweep
stall cycles of both workloads. Two small Murphi models check the register handshake
across the clock crossing with either reset, and one sketch row's update pipeline with
two lanes, bubbles, the barrier, the sweep, forwarding, read suppression and the posted
buffers. Every finding of the design review is covered as the review table lists.
