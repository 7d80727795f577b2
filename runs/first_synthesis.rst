First synthesis
===============

Both levels were synthesized at both settings of LANES from the SS Liberty of LVT, RVT and
SLVT. Registers keep their names and polarity, and flip-flops are limited to the ones with
a scan twin. The top reads the shard as a black box, so its counts are the top's own cells.
The RTL was still being written, and three cuts were synthesized. The last one (synth_3)
sized the outline.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT
     - Clock missed by (estimate)
   * - fcor_shard
     - 2
     - 76,936
     - 17,768
     - 11,188
     - 8.0%
     - 61 ps
   * - fcor_shard
     - 1
     - 61,173
     - 13,631
     - 8,882
     - 7.9%
     - 59 ps
   * - fcor
     - 2
     - 44,044
     - 10,913
     - 7,035
     - 2.0%
     - 69 ps
   * - fcor
     - 1
     - 43,837
     - 10,884
     - 7,009
     - 4.4%
     - 67 ps

The shard is far above the planned 44,000 cells: 76,936 synthesized and 84,446 after
placement repair, with scan, port buffers and repair in (a factor of 1.10). LANES = 1 would
give about 67,000 placed cells, still far from the plan, and it forfeits the throughput
target. So LANES stays 2 and the planned size is corrected instead. Both settings fit what
sign-off runs on ASAP7 in one level, and the shard stays below its limit of 88,000 cells
(1.5 times that for the synthesized netlist). SLVT stays below 32% at both levels without
a restriction, and the placement repair raised it only to 9.6%.

The first top run (synth_1) gave 50,281 cells because a path from ``reg_rst_n`` through the
reset synchronizer's clear arc to ``reg_ack`` was bounded by the reset's 714 ps limit
against the port's 5 ns output delay, and the miss relaxed the whole run. The reset bound
now ends at the registers, and the top fell to 44,061 cells.

Outline
-------

``flow/scripts/outline.py`` sizes the shard at 63% utilization from its cells and its 19
macros, and the center region from the top's own cells at the same utilization, inside a
5:1 strip with 12 um channels and 3 um gaps.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Size (um)
   * - Shard core
     - 11,188 cells and 5,770 of macros
     - 151.1 x 178.2 (die 153.7 x 180.9)
   * - Center region
     - 7,035 cells
     - 62.7 x 178.2
   * - Strip
     -
     - 1,005.8 x 204.9

The center region is narrower than the 80 um of the plan, because the strip is taller (the
shard is larger) and the top's cells take less area than the plan estimated.

What limits the clock
---------------------

In the shard the latest paths are now register-to-port and port-to-register paths at the
chain ports (``u_backend.u_alert_hop.in_ready`` to ``alert_in_ready``). Synthesis counts
port delays from the clock source before the tree exists, so these read tighter here than
after clock tree synthesis. In the top the latest path runs from the core reset
synchronizer (``u_core_reset.u_sync.u_stage2``) through a gate into ``desc_ready``, which
the interface requires to come from a register.
