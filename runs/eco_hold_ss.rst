ECO stage: hold at SS, the shift mode at every corner, and the routed gate
==========================================================================

Two weaknesses in how the routed layouts were judged, and the layouts built again after
mending them.

* The landing check had no gate after routing: the flow's detailed route stops only on
  unrouted nets, and the ECO stage wrote its final layout whatever its last timing said.
* The ECO stage kept hold at FF and TT only and timed the shift mode at TT and FF only, so
  a setup edit could take hold at SS under the margin and the stage still counted its
  target met. In the shard, SS is the corner that binds hold.

Changes
-------

* ``flow/scripts/eco.tcl`` (commit 0c92aca): hold is kept at SS, TT and FF; both modes are
  timed at every corner in sessions of their own; the target counts every check. The stage
  writes ``5_4_eco_final.txt`` beside its reports: the worst setup and hold of each mode
  and corner in its last view, and the router marker report that stands for the final
  layout (the stage's own after a round that routed, else the flow's).
* ``scripts/routed_gate.py`` and ``make routed-gate`` (commit 0c92aca): fail on a negative
  slack, a mode or corner missing from the summary, or a router marker, unless
  ``signoff/pending`` lists ``routed_setup_LEVEL``, ``routed_hold_LEVEL`` or
  ``routed_drc_LEVEL``. ``make test-routed-gate`` shows it refusing the cases in
  ``tests/cases/``: a negative hold, a marker, and a summary without the shift mode at SS
  (the stage's old form). The landing check runs the gate after each ECO stage.
* ``flow/scripts/eco.tcl`` (commit 5529c18): hold misses that only the shift mode times
  (scan paths between the two clocks, scan outputs) get a delay cell in front of their
  endpoint, sized at the earliest corner, where the endpoint's functional setup at SS has
  60 ps over the margin to spare. The stage edits in a session that holds the functional
  constraints, so before this it could see such a miss but not mend it.

Shard
-----

The routed shard was rebuilt from synthesis on a new machine with the flow of commit
7b8c458 (the same flow as shard_eco_2 up to routing: router markers 0). On it the ECO stage
of commit 5194057 (the old form, run into a scratch folder) and the new stage (shard_eco_3)
ran from the same routed database. Slack in ps, each mode and corner timed in a session of
its own on the stage's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Routed, before the stage
     - Old stage, final (round 2)
     - New stage, final (round 2), shard_eco_3
   * - func setup SS / TT / FF
     - -6.19 / +54.64 / +75.94
     - +4.19 / +55.21 / +76.19
     - +4.19 / +55.21 / +76.19
   * - func hold SS / TT / FF
     - +3.12 / +3.59 / +0.19
     - **+0.56** / +5.54 / +4.47
     - +4.62 / +6.85 / +4.47
   * - shift setup SS / TT / FF
     - +2,779.6 / +2,840.4 / +2,861.7
     - not timed / +2,841.0 / +2,862.0
     - +2,790.0 / +2,841.0 / +2,862.0
   * - shift hold SS / TT / FF
     - +3.12 / +3.59 / +0.19
     - not timed / +5.54 / +4.47
     - +4.62 / +6.85 / +4.47

Both stages made the same first round (70 cells for setup, 39 for hold, the scan enable's
port buffer). In the second round two setup swaps took the SS hold of
``u_sketch.src_pin[172]`` (a pin register of the source bus) from +5.19 ps to +0.56 ps; the
old stage accepted them because it did not time hold at SS, and ended. The new stage kept
that register at its margin and ended with every check above its 3 ps target. The routed
gate passes on shard_eco_3 (0 router markers).

Top
---

The top was laid out again on shard_eco_3's views (top_route_9; placement to routing with
the flow of commit 0c92aca). Routed, before its ECO stage, it read -4.15 ps of setup at SS
(top_route_8 had read +3.4 ps on shard_eco_2's views) and -3.75 ps of shift hold at FF, on
``scan_out[7]``: its chain ends at a ``reg_clk`` register, and in the shift mode the path
runs from the ``reg_clk`` tree (256 ps at FF) to the port's budget on the ``core_clk``
tree's reference register (481 ps).

The stage of commit 0c92aca mended setup (+5.73 ps) but not that path: the routed gate
refused its layout with ``hold shift fast (sdc) -3.31 ps``. With the shift-hold delay cells
(commit 5529c18) the stage put one HB1xp67 in front of ``scan_out[7]`` (+29.9 ps at FF,
functional setup through the port +129.5 ps), skewed 65 alert-port registers in 29 groups
(at most 28.5 ps after their port registers' mean at SS), and ended after two rounds:

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_9, before the stage
     - top_eco_9, final (round 2)
   * - func setup SS / TT / FF
     - -4.15 / +102.12 / +159.58
     - +4.73 / +108.07 / +163.63
   * - func hold SS / TT / FF
     - +23.13 / +14.86 / +3.19
     - +23.13 / +12.99 / +4.66
   * - shift setup SS / TT / FF
     - +3,548.8 / +4,002.4 / +4,240.8
     - +3,548.8 / +4,002.4 / +4,240.8
   * - shift hold SS / TT / FF
     - +20.22 / +6.18 / **-3.75**
     - +23.13 / +12.99 / +4.66

A first form of the delay cells, without the bound on functional setup, also put delay
cells on three ingress D pins whose shift hold was +3.2 to +4.5 ps and whose functional
setup had 8 to 43 ps; the next routed round read -32 ps at SS, and that run was stopped.

The routed gate passes on top_eco_9 (0 router markers).

Sign-off
--------

Both whole runs were made one after the other on this machine with ``--record`` (sign-off
1.6d), the shard's first, so that the top's levels check reads its PASS report. Slack by
mode and corner in ps, the worst of register and port checks:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup func SS / TT / FF
     - Setup shift SS / TT / FF
     - Hold func SS / TT / FF
     - Hold shift SS / TT / FF
   * - shard_eco_3
     - +4.9 / +54.6 / +76.1
     - +2,790.7 / +2,840.4 / +2,861.9
     - +5.1 / +6.1 / +4.3
     - +5.1 / +6.1 / +4.3
   * - top_eco_9
     - +4.8 / +107.6 / +164.6
     - +3,549.1 / +4,002.6 / +4,241.2
     - +23.1 / +13.0 / +4.7
     - +23.1 / +13.0 / +4.7

The whole runs before, on the layouts of the old stage, had read setup +4.9 ps and hold
+1.2 ps (SS) / +4.3 ps (FF) on shard_eco_2, and setup +8.5 ps and hold +2.1 ps (FF) on
top_eco_8 (``runs/signoff.csv`` before this change; they gave the worst over modes and
corners only).

.. code-block:: text

   SIGNOFF PASS fcor_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=203.82 period_ns=0.714 setup_slack_ns=0.004945 hold_slack_ns=0.004273
   ir: drop/VDD 0.56886 % (at most 0.75); drop/VSS 0.53343 % (at most 0.75)

   SIGNOFF OPEN fcor (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=1237.7 period_ns=0.714 setup_slack_ns=0.004834 hold_slack_ns=0.004655
   clocks: port_skew/func/SS/core_clk 0.031137 ns (at most 0.0357); 0 of 1575 port registers over
   ir:  drop/VDD 4.2507 %, drop/VSS 3.895 % (at most 2.25) [open: tool: ...]
   drc: rule/M4.W.3: 5043 markers [open: tool: ...] in 458 of the die's 2288 windows
   levels: fcor_shard build/signoff/fcor_shard/report.json says PASS

The top's two open items are the rows of ``signoff/pending`` with their stand-ins, as
before. The clocks check passes with 31.1 ps of the 35.7 ps band at SS, against 22.3 ps
on top_eco_8: the 65 skewed registers sit at most 29.4 ps after their port registers'
mean (``make port-skew``).

Own checks on shard_eco_3 and top_eco_9
---------------------------------------

Run one by one after the shard's whole run, beside the top's:

* pass: routed-gate, test-routed-gate, scan-sim-shard, scan-sim-top, xcheck, flat-timing
  (setup +1.2 ps at ``desc_data[95]``, hold +4.7 ps; crossings 56.6 ps and 14.3 ps),
  port-skew (top -8.0 to +29.4 ps, shard -6.1 to +18.9 ps at SS), grid-drop (1.48% /
  1.67%), rebank-record (same figures), views, drc-macro-pins, test-drc-macro-pins,
  unit-top, routed-bench, check-utilization (69.5%, 71.2%), check-channels,
  check-cell-mix-layout (10.4%, 11.9%), check-withdrawn, check-floorplan,
  check-top-floorplan;
* fail: check-views, as before (3.6 ps on a copy's worst path against the 3 ps tolerance).

Flat timing's setup fell from +8.2 ps to +1.2 ps. It counts the descriptor inputs'
budget from the mean of the top's port registers (708.1 ps at SS, against 706.4 ps over
all of the top's registers, which the SDC's reference follows), and the top's ECO stage
times only against the SDC's reference (``TOP_ECO_PORT_MEAN`` is 0), where the same
layout reads +4.8 ps. The cause of the rest of the difference was not traced.

Landing check
-------------

``bash .ci/run`` on a clean clone of commit 89fab73 with an empty HOME passed 33 of 33
steps in about 51 minutes, the routed gates included, and rebuilt both final layouts to
the same DEFs as shard_eco_3 (sha256 ``9973aa1e40aba340``) and top_eco_9
(``673f43be85b5db6b``).

Not done: ``make signoff`` as one target from a clean checkout (its parts ran here one by
one on a build started empty); the stages of commit 0c92aca and of the first form of
commit 5529c18 on the top were not kept.
