Amalfi-FCOR interface
=====================

This document gives what is seen at the ports and registers of ``fcor`` and of its
hardened partition ``fcor_shard``, fully enough to verify from. Field positions and
register addresses are also in ``rtl/common/fcor_pkg.sv``; the two must agree.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 714 ps (1.4 GHz). Everything but the register front end.
   * - ``reg_clk``
     - in
     - Register port clock, 10 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released on ``core_clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low. Asserted asynchronously, released on ``reg_clk``.

Minimum reset lengths
^^^^^^^^^^^^^^^^^^^^^

``core_rst_n`` must stay low for at least 64 ``core_clk`` cycles and at least
5 ``reg_clk`` cycles (50 ns), whichever is longer. The core length covers the two
synchronizer stages, the pipelined reset to the shards (four stages) and one clear
cycle in every flop. The ``reg_clk`` length lets the register front end see the
core reset through its synchronizer and its two further stages, so that no transfer
can complete while its effect is being undone.

``reg_rst_n`` must stay low for at least 5 ``reg_clk`` cycles and 64 ``core_clk``
cycles. This lets the core side see the request fall and drop its acknowledge.

A shorter pulse on either reset is outside this specification.

What each reset does
^^^^^^^^^^^^^^^^^^^^

A core reset alone clears every core register to its reset value: the seeds, the
thresholds and the epoch length return to their defaults, the sketch is cleared to
zero by the sweep engine, the key tables are emptied (valid bits clear) and the
contexts, queues, credits and counters are cleared. ``desc_ready`` is low from the
assertion until every shard reports that its clear has ended (about 70 cycles after
release). ``alert_valid`` is low during the reset. A register request that is pending
at the port when the core reset asserts, or that arrives during it, is held and is
performed once the core is out of reset. Its ``reg_ack`` comes only after that.
A ``COUNTER`` read that is pending at a core reset, or requested before ``STATUS`` bit 0
reads 1 after it, returns an undefined value.
A request whose acknowledge had already been seen by the front end while the core was
out of reset completes normally, and its effect is then lost to the reset like every
other core register. This can happen only when the core reset asserts less than three
``reg_clk`` cycles (30 ns) before ``reg_ack`` rises; a core reset asserted earlier is
seen by the front end, which then holds the request until the core has performed it
after the reset.

A register reset alone clears the front end. ``reg_ack`` is low during it and a
request that was pending is abandoned. If the core had already performed a write,
the write stays performed. The core side finishes its half of the handshake on its
own, and the front end starts no new request until the core side has dropped its
acknowledge. Descriptor and alert traffic is not affected.

Descriptor interface
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``desc_valid``
     - in
     - A descriptor is offered.
   * - ``desc_data[319:0]``
     - in
     - The descriptor, stable while ``desc_valid`` is high and not accepted.
   * - ``desc_ready``
     - out
     - A register ANDed with the core reset synchronizer's output, so it falls as soon
       as ``core_rst_n`` asserts. A descriptor is accepted in a cycle with ``desc_valid``
       and ``desc_ready`` both high.

Only accepted descriptors are counted. ``desc_ready`` may fall while ``desc_valid``
is high; the offer then waits. ``desc_valid`` may fall before its descriptor is
accepted; that descriptor is then not counted. The input delay budget is 320 ps.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - Source address (the source key)
   * - 255:128
     - Destination address (the destination key)
   * - 263:256
     - TCP flags: FIN 256, SYN 257, RST 258, PSH 259, ACK 260, URG 261, ECE 262, CWR 263
   * - 279:264
     - Payload length in bytes. The payload bit of a key update is set when it is not zero.
   * - 311:280
     - Timestamp
   * - 319:312
     - Reserved, ignored

Alert interface
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``alert_valid``
     - out
     - An alert is offered. A register ANDed with the core reset synchronizer's output,
       so it falls as soon as ``core_rst_n`` asserts.
   * - ``alert_data[191:0]``
     - out
     - From a register. Stable while ``alert_valid`` is high and not taken.
   * - ``alert_ready``
     - in
     - The action table takes the alert in a cycle with both high.

The output delay budget is 285 ps. ``alert_ready`` may stay low for any time. Alerts
are then held, queued and, once a shard's queue is full, dropped and counted (see
Alert outcomes).

.. list-table:: Alert fields
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - The flagged key
   * - 159:128
     - Timestamp of the descriptor that triggered the alert
   * - 175:160
     - SYN count of the context after the triggering update, before any window clear
       that the same update makes
   * - 183:176
     - ACK count, saturated at 255, before any window clear that the same update makes
   * - 189:184
     - Payload count, saturated at 63, before any window clear that the same update makes
   * - 191:190
     - Reason: bit 190 SYN flood, bit 191 empty flood (both may be set)

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request, on ``reg_clk``.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[15:0]``
     - in
     - Register address (one address for each 32-bit register).
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Acknowledge. A ``reg_clk`` register ANDed with the register reset synchronizer's
       output, so it falls as soon as ``reg_rst_n`` asserts.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high after a read.

The handshake has four phases. ``reg_req`` rises with ``reg_write``, ``reg_addr``
and ``reg_wdata`` stable, and they stay stable until ``reg_ack`` rises. ``reg_req``
falls after ``reg_ack`` rises, and ``reg_ack`` falls after ``reg_req`` falls.
A new request may rise only after ``reg_ack`` has fallen. The input and output
budgets are 5 ns.

Reads of an unmapped address return zero. Writes to a read-only or unmapped address
are acknowledged and have no effect.

Top registers
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4643_4F52
     - Block identifier
   * - 0x0001
     - ``STATUS``
     - RO
     - 0
     - Bit 0: every shard has finished its clear (``init_done``).
   * - 0x0002
     - ``EPOCH_LEN``
     - RW
     - 65,536
     - Epoch length in ``core_clk`` cycles. A value below 256 is stored as 256.
   * - 0x0003
     - ``THRESHOLD``
     - RW
     - 1,024
     - Bits 15:0, estimate at or above which a key is looked up in the key table.
   * - 0x0004
     - ``SYN_MIN``
     - RW
     - 16
     - Bits 15:0, smallest SYN count of a SYN flood.
   * - 0x0005
     - ``EMPTY_MIN``
     - RW
     - 32
     - Bits 7:0, smallest window count of an empty flood.
   * - 0x0006
     - ``WINDOW_LEN``
     - RW
     - 64
     - Bits 7:0, updates in one context window. Zero in bits 7:0 is stored as one.
   * - 0x0008
     - ``ACCEPTED``
     - RO
     - 0
     - Accepted descriptors, wrapping.
   * - 0x0009
     - ``EPOCHS``
     - RO
     - 0
     - Epoch ticks sent, wrapping.
   * - 0x000A
     - ``ALERTS``
     - RO
     - 0
     - Alerts taken at the alert port, wrapping.
   * - 0x1000 + 2i
     - ``SEED_LO[i]``
     - RW
     - see below
     - Bits 31:0 of seed row i (i = 0 to 127).
   * - 0x1001 + 2i
     - ``SEED_HI[i]``
     - RW
     - see below
     - Bits 23:0 hold bits 55:32 of seed row i.
   * - 0x4000 + 0x2000 s
     - shard s
     - see below
     -
     - Registers of shard s (s = 0 to 5), over the management chain.

Bits outside a register's field are ignored on write and read as zero, in the shard
registers too.

The seed rows reset to a fixed sequence (``seed_reset`` in ``fcor_pkg``: an xorshift
of the row number), so that the block hashes evenly from reset.

Shard registers
^^^^^^^^^^^^^^^

Offsets within a shard's space:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Description
   * - 0x0000
     - ``UPDATES0``
     - Keys taken by lane 0 (tick-only and configuration entries not counted)
   * - 0x0001
     - ``UPDATES1``
     - Keys taken by lane 1
   * - 0x0002
     - ``CONFLICTS``
     - Cycles in which a lane was held at L1 by a bank, word or write-buffer conflict,
       summed over the lanes (the bank-conflict stall cycles)
   * - 0x0003
     - ``SWEEP_STALLS``
     - Cycles in which the sweep had priority over the lanes
   * - 0x0004
     - ``LOOKUPS``
     - Key-table lookups
   * - 0x0005
     - ``PROMOTIONS``
     - Keys promoted into the key table
   * - 0x0006
     - ``ALERTS``
     - Alerts queued by the shard
   * - 0x0007
     - ``DROPS``
     - Alerts dropped because the shard's queue was full
   * - 0x0008
     - ``EPOCH``
     - Epochs completed by the shard (ticks through the barrier)
   * - 0x0009
     - ``STATUS``
     - Bit 0: ``init_done``
   * - 0x1000 + 0x400 r + c
     - ``COUNTER[r][c]``
     - Sketch counter c (0 to 1,023) of row r (0 to 3), as defined at the current
       epoch (a word not yet halved reads halved).

All shard counters are 32 bits and wrap; they clear on a core reset. A counter read
is exact when the shard has been idle for 16 cycles. During traffic it returns the
value that the counter has once the descriptors accepted up to some cycle between 96
cycles before ``reg_req`` rose and the rise of ``reg_ack`` have passed it, the window
that the specification's reference model allows. It takes in the way from acceptance to
the sketch with the lanes held by the sweep's priority at a tick (up to about 65
cycles) and a read's own hold of the lanes (specification, Counter reads).

Write ordering
^^^^^^^^^^^^^^

A write to ``THRESHOLD``, ``SYN_MIN``, ``EMPTY_MIN`` or ``WINDOW_LEN`` takes effect
at one point in the sequence of accepted descriptors, the same point for every shard
and lane. That point lies after the last descriptor accepted before ``reg_req`` rose
and no later than the first descriptor accepted after ``reg_ack`` rose. A write to a
seed row takes effect at one point in the same window. ``EPOCH_LEN`` is loaded into
the epoch timer at its next expiry. A read returns a value that the register held
inside the same window. Each such configuration write, and each read of a seed row,
takes one descriptor slot at the ingress (``desc_ready`` is low for that cycle), since
it travels in order with the descriptors.

Behaviour at the ports
----------------------

Hashing and sharding
^^^^^^^^^^^^^^^^^^^^

Each key k is hashed to 56 bits, ``h = XOR of seed[i] over every bit i with k[i] = 1``.
The shard hash is ``h[15:0]``; the key's shard is ``(h[15:0] * 6) >> 16``, its key-table
set is ``h[5:0]``, and its four row indices are ``h[25:16]``, ``h[35:26]``,
``h[45:36]`` and ``h[55:46]`` for rows 0 to 3. A row index splits into the bank
(bits 9:8), the word (bits 7:2) and the counter in the word (bits 1:0).

The source key goes to lane 0 of its shard and the destination key to lane 1. When
both keys of a descriptor hash to one shard, both lanes of that shard take one.

Epochs
^^^^^^

The epoch timer counts ``core_clk`` cycles from the end of the core reset. Cycle 0
is the cycle that ends with the first rising edge at which ``core_rst_n`` is high; the
timer expires in cycles 5 + n ``EPOCH_LEN`` (n = 1, 2 and so on), the five cycles being
the reset synchronizer and the reset pipeline. Every descriptor accepted in the expiry cycle or
later belongs to the new epoch. A tick is sent at each expiry, riding with the first
such descriptor or, when none is accepted, as a tick-only entry, so idle time halves
the counters once for each epoch that passed.

The sketch is defined as if every counter were halved (rounding down) at the tick:
every update of a descriptor of epoch n sees the counters after all updates of
epochs before n and after every halving up to n.

Counting
^^^^^^^^

Each key of an accepted descriptor increments one 16-bit counter in each of the four
rows, saturating at 65,535. The estimate of the update is the minimum of its four
counters after its own increment. When the source and destination of one descriptor
are the same key, the key is counted twice. Both updates see both increments when the
lanes reach L1 together; otherwise the estimates fall under the freedom below. The two lanes of a shard run apart by up to the depth of their
buffers, so the estimate of an update can include or leave out the other lane's
updates of descriptors accepted up to 64 cycles before or after its own, where they
share a counter. The reference model accepts either. Counter values themselves do not
depend on this order, since increments commute within an epoch.

Lookup, promotion and context
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An update whose estimate is at or above ``THRESHOLD`` looks the key up in its
shard's key table at its set. Each set has two ways. On a hit the key's context is
updated. On a miss the key is promoted: it takes an invalid way (way 0 first), or
else the way that was not used last, and it gets a fresh (all-zero) context, which
this update then advances. A hit or a promotion marks its way as the one used last.
The lookups of one lane are performed in that lane's order. The order between the
lanes of one shard is free for lookups of descriptors accepted within 64 cycles of each
other. A key is never present in both ways of a set.

"Used last" counts in the order in which lookups reach the key-table port. When both
ways are valid and the lookups of the set that came before a miss include lookups from
both lanes within those 64 cycles, the way that the miss evicts is free too: either key
can be evicted. Both outcomes leave the new key in the evicted way with a fresh context,
the other key in its way with its context unchanged, the new key's way marked as used
last, and one promotion counted. The evicted key has lost its context, so its next
lookup misses and promotes it again, while the key that stayed hits. For example, keys A
(lane 1) and B (lane 0) fill an empty set in one cycle, and a key C of lane 0 misses in
that set 80 cycles later. A is then looked up again, and B after it. If C evicted B,
A hits and B is promoted once more. If C evicted A, A is promoted and evicts B, and B is
promoted again, so ``PROMOTIONS`` counts one more than in the first outcome.

A context holds a SYN count, an ACK count and a payload count (each 16 bits,
saturating), a window count (8 bits) and an alerted bit. An update:

* adds one to the SYN count when SYN is set and ACK is clear, one to the ACK count
  when ACK is set, one to the payload count when the payload bit is set, and one to
  the window count;
* flags a SYN flood when the new SYN count is at least ``SYN_MIN`` and more than
  twice the new ACK count, and an empty flood when the new payload count is zero and
  the new window count is at least ``EMPTY_MIN``;
* raises an alert when it flags either and the alerted bit is clear, and then sets
  the alerted bit if the alert is queued;
* clears the whole context after all of this when the new window count is at or
  above ``WINDOW_LEN``.

The parameters are those in effect for the descriptor (see Write ordering).

Alert outcomes
^^^^^^^^^^^^^^

An alert that finds its shard's queue full is dropped, ``DROPS`` counts it, and the
alerted bit stays clear, so the next update of the key that flags raises it again.
Which alerts are dropped depends on ``alert_ready`` and on the arbitration. The
testbench accepts any outcome in which every alert at the port was raised by an
update that the model flags, each key's alerts come out in its own order, the alerts
and drops of a shard add up to the updates that raised one. With ``alert_ready``
high, a shard with alerts waiting drains on average one alert every eight cycles, and
it drops none unless it raises more than three alerts beyond one for every eight cycles
of some interval.

The uncontended latency from the cycle in which a descriptor is accepted to the
first cycle of ``alert_valid`` for the alert it raised is at most 24 cycles, for
every shard.

Collisions on one address or resource
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both lanes update the same word in one cycle
     - Both increments apply; a counter shared by both gains two.
   * - Both lanes need one bank's read or write port
     - The older entry goes first, or both proceed through the write buffer; no update is lost.
   * - Source equal to destination
     - Counted twice (see Counting); one lookup per lane.
   * - Two promotions into one set
     - Performed in the order of the key-table port; the second sees the first.
   * - A lookup of a set with a promotion in flight
     - Sees the promotion.
   * - An eviction after lookups of the set from both lanes within 64 cycles
     - Either way is evicted; the other key keeps its way and context (see Lookup,
       promotion and context).
   * - A register write during traffic
     - One switch point inside the window of Write ordering.
   * - Alert backpressure
     - Queued, then dropped and counted (see Alert outcomes).
   * - A counter read during traffic
     - The value after the descriptors accepted up to some cycle of the window in Shard
       registers.

Shard partition ports
---------------------

The shard is placed six times. Every output comes from a register, and every input
is registered at the pin, except the chain inputs. ``alert_in_valid``,
``alert_in_data``, ``mgmt_rsp_in_valid`` and ``mgmt_rsp_in_data`` pass at most a 2:1
multiplexer, whose select comes from registered state, into the hop's output and valid
registers. ``mgmt_req_in_*`` are decoded into the hop's registers, and
``alert_out_ready`` reaches only ``alert_out_valid``'s flop and a register of its own.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock.
   * - ``core_rst_n``
     - in
     - Synchronous reset, active low, from the top's reset pipeline.
   * - ``src_valid``, ``dst_valid``
     - in
     - An entry for this shard's lane 0 (source bus) or lane 1 (destination bus).
   * - ``src_key[127:0]``, ``dst_key[127:0]``
     - in
     - Key, or the parameters of a configuration entry.
   * - ``src_row[39:0]``, ``dst_row[39:0]``
     - in
     - Row indices, row r in bits 10r+9 to 10r.
   * - ``src_set[5:0]``, ``dst_set[5:0]``
     - in
     - Key-table set.
   * - ``src_flags[7:0]``, ``dst_flags[7:0]``
     - in
     - TCP flags.
   * - ``src_payload``, ``dst_payload``
     - in
     - Payload bit.
   * - ``src_time[31:0]``, ``dst_time[31:0]``
     - in
     - Timestamp.
   * - ``src_tick``, ``dst_tick``
     - in
     - The epoch changes before this entry.
   * - ``src_has_key``, ``dst_has_key``
     - in
     - The entry carries a key (0 for tick-only and configuration entries).
   * - ``src_cfg``, ``dst_cfg``
     - in
     - Configuration entry. Key bits 15:0 threshold, 31:16 SYN minimum, 39:32 empty
       minimum, 47:40 window length.
   * - ``src_credit``, ``dst_credit``
     - out
     - One pulse for each entry taken from the lane buffer.
   * - ``init_done``
     - out
     - The shard's clear after reset has ended.
   * - ``alert_in_valid``, ``alert_in_data[191:0]``, ``alert_in_ready``
     - in, in, out
     - Alert chain from the outer neighbour (outer edge).
   * - ``alert_out_valid``, ``alert_out_data[191:0]``, ``alert_out_ready``
     - out, out, in
     - Alert chain toward the center (inner edge).
   * - ``mgmt_req_in_valid``, ``mgmt_req_in_hops[1:0]``, ``mgmt_req_in_addr[12:0]``
     - in
     - Management request from the center side (inner edge).
   * - ``mgmt_req_out_valid``, ``mgmt_req_out_hops[1:0]``, ``mgmt_req_out_addr[12:0]``
     - out
     - Management request passed outward (outer edge).
   * - ``mgmt_rsp_in_valid``, ``mgmt_rsp_in_data[31:0]``
     - in
     - Management response from the outer neighbour (outer edge).
   * - ``mgmt_rsp_out_valid``, ``mgmt_rsp_out_data[31:0]``
     - out
     - Management response toward the center (inner edge).
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - Test controls and scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs (tied low in the RTL, stitched in the layout).

On the alert chain an alert passes in a cycle with valid and ready both high, as at the
top's port, but the shard's ``alert_out_valid`` may fall before its alert is taken, and
``alert_out_data`` may change while valid is low. The shard registers
``alert_out_ready``. When the registered ready shows that the alert shown in the cycle
before was not taken, ``alert_out_valid`` is low for one cycle and the same alert is
shown again in the next. A receiver on the chain must take an alert only in a cycle with
both high and must not rely on valid staying up. Only the top's alert port keeps
``alert_valid`` and ``alert_data`` stable until the alert is taken.

An entry may carry a key and a tick together. Ticks and configuration entries go to
every lane of every shard in one bus cycle, and the top sends one only when all twelve
lanes have a credit, charging each lane one credit.

The top holds eight credits for each lane (the lane buffer depth). A lane buffer
that is full never receives an entry.

A management request is one cycle of ``mgmt_req_*_valid``. A shard that receives
hops = 0 answers it; any other shard passes it outward with hops less one. Exactly
one response comes back for each request, as one cycle of ``mgmt_rsp_*_valid``.
Only one request is outstanding at a time. A request whose hops pass the last shard
is answered by nobody, so the top never sends one. The request's hops and address are
meaningful only in the cycle of its valid. Shard registers are read-only.
