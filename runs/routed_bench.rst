Top-level bench on the final netlists
=====================================

The throughput and latency targets must hold on the routed design, so the top-level
bench's workload, flood and latency runs were repeated on the final netlists: the top's
netlist written from its ECO stage's database, with all six ``fcor_shard`` instances
taken by the shard's final netlist. ``make routed-bench`` builds and runs them, and
``scripts/bench_figures.py`` judges the logs.

How the netlists were simulated
-------------------------------

The runs are four-state and zero-delay. Every flip-flop, latch and SRAM word starts
unknown, the bench's resets clear them, and no SDF is read and the specify blocks are
off, so a cell's output changes in the time step of its input. The standard cells are
modelled from their Liberty functions (the same models as ``make xcheck``), the clock
gates by ``tb/scan/scan_kit_cells.sv`` and the SRAMs by their behavioural models in
``rtl/macros``. The simulator runs on 4 threads from seed 1. The bench is unchanged.

The bench compares the ports with ``==`` and ``!=``, which take an unknown value for a
match, so an X at a port could pass in four states. ``tb/routed/fcor_port_x_check.sv`` is
bound into ``fcor`` for these runs and fails the run at an unknown ``desc_ready``,
``alert_valid`` or ``reg_ack``, at unknown ``alert_data`` under ``alert_valid`` and at
unknown ``reg_rdata`` under the acknowledge of a read. It judges a clock's side only once
that clock's reset has been low at one of its edges and is high again, because the resets
run starts with traffic before any reset, where every output is still X in four states. It
found no unknown sample.

A run passes when the simulator exits with 0, the log has ``BENCH PASS`` and no
``BENCH FAIL``, the port check counts no unknown sample, and every FIGURE line of the run is
there and meets its target.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - File
     - Written (UTC)
     - sha256 (first 16)
   * - routed_bench_1
     - ``fcor``
     - ``build/fcor/results/asap7/fcor/eco/6_final.v`` of top_eco_2
     - 2026-12-25 09:30:19
     - ``260ba749c12c0461``
   * - routed_bench_1
     - ``fcor_shard``
     - ``build/fcor_shard/results/asap7/fcor_shard/eco/6_final.v`` of shard_eco_2
     - 2026-12-25 09:30:20
     - ``f6f2d48ff70d863d``

The top was rebuilt at commit 1eb44c1 (the same DEF as top_eco_2), and its netlist of
2026-12-25 14:28:57 UTC differs from routed_bench_1's only by the header line that names its
writer. ``make routed-bench`` with its defaults (both levels' ``eco/6_final.v``) ran again on
it from the repository (routed_bench_2) and passed with the same figures, in 161, 479 and
113 s beside a whole sign-off run of the top.

Figures
-------

The targets are the specification's. The RTL column is the figure in the README's targets
table, from the sign-off tool's bench run in Verilator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - RTL
     - routed_bench_1
   * - ``random_desc_per_kcycle``
     - 1,000 per 1,000 cycles
     - 1,000
     - 1,000
   * - ``random_stall_cycles``
     - reported
     - 290
     - 355
   * - ``flood_desc_per_kcycle``
     - 1,000 per 1,000 cycles
     - 1,000
     - 1,000
   * - ``flood_stall_cycles``
     - reported
     - 0
     - 0
   * - ``alert_latency_cycles`` (worst of the twelve shards and lanes)
     - at most 24
     - 22
     - 22

The random workload's stall count differs from the README's 290 because the stimulus
draws differently in this simulator. The RTL run in the same simulator with the same seed
gives 355 too, and its three logs are the netlist's line for line (the same cycles, 17,875,
26,544 and 8,561, and the same per-lane latencies, 19 to 22 cycles). The workload and
flood runs also print ``random_sweep_stall_cycles 0`` and ``flood_sweep_stall_cycles 0``.

From ``build/routed_bench/final/figures.txt``::

    workload  random_desc_per_kcycle  1000        >= 1000     pass
    workload  random_stall_cycles     355         reported    pass
    flood     flood_desc_per_kcycle   1000        >= 1000     pass
    flood     flood_stall_cycles      0           reported    pass
    latency   alert_latency_cycles    22          <= 24       pass
    routed bench: PASS

The top with the alert port's new form
--------------------------------------

With the alert port's next states selected by ``alert_ready`` (commit c1e93c7) the top was
laid out again (top_eco_8, ``runs/alert_ready_select.rst``). ``make routed-bench`` ran on
its netlist of 2026-12-25 19:27:36 UTC (sha256 ``a9543c96cfd40530``) with shard_eco_2's
(routed_bench_3) beside the top's whole sign-off run, and gave the same figures and the same
cycle counts (17,875, 26,544 and 8,561) in 165, 313 and 125 s::

    workload  random_desc_per_kcycle  1000        >= 1000     pass
    workload  random_stall_cycles     355         reported    pass
    flood     flood_desc_per_kcycle   1000        >= 1000     pass
    flood     flood_stall_cycles      0           reported    pass
    latency   alert_latency_cycles    22          <= 24       pass
    routed bench: PASS

The other six runs and the refusals were not repeated on top_eco_8.

The layouts of the ECO stage that keeps hold at SS
--------------------------------------------------

``make routed-bench`` ran again on top_eco_9 (netlist sha256 ``00186b4b5a46ff04``) with
shard_eco_3's (``32ae01d44032c53a``), ``runs/eco_hold_ss.rst``, after both whole sign-off
runs: the same figures and cycle counts (17,875, 26,544 and 8,561) in 38, 45 and 17 s.
The other six runs and the refusals were not repeated on these layouts.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - routed_bench_1 (s)
     - RTL, same simulator (s)
   * - ``workload``
     - 17,875
     - 56
     - 6
   * - ``flood``
     - 26,544
     - 148
     - 9
   * - ``latency``
     - 8,561
     - 44
     - 2

Each netlist run includes its build of about 10 s, and a netlist cycle costs 3 to 6 ms
at 4 threads. The whole target took 250 s with the cell models already built, on a shared
machine, and peaked at 1.4 GB.

Refusals
--------

``make test-routed-bench`` (138 s) runs the latency run on the same netlists, which must
pass, and then requires a refusal for each bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Refused by
   * - The buffer driving ``alert_data[17]`` (``load_slew14864``) made an inverter
     - the bench: 36 ``BENCH FAIL`` lines (alerts for keys that no update flagged, shard
       ``ALERTS`` and ``DROPS`` reads), no ``BENCH PASS``
   * - That buffer's output cut off, so that ``alert_data[17]`` is undriven
     - the port check (14 unknown samples of ``alert_data``, simulator exit 1), and the
       bench too
   * - The unchanged run's log with ``FIGURE alert_latency_cycles 25``
     - ``alert_latency_cycles 25 <= 24 FAIL``
   * - The unchanged run's log without its ``alert_latency_cycles`` line
     - ``alert_latency_cycles no FIGURE line FAIL``

A missing netlist fails every run without starting the simulator.

The other six runs
------------------

The target runs the three runs that carry the figures. The bench's other six runs were run
once on the same netlists by the same target (``ROUTED_BENCH_RUNS`` on the command line), in
15.5 minutes at a peak of 1.5 GB, and all passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
   * - ``replay``
     - 33,323
     - 105
   * - ``dr1_dr2``
     - 30,102
     - 147
   * - ``dr4_dr6_epochs``
     - 88,925
     - 238
   * - ``dr5``
     - 26,222
     - 71
   * - ``resets``
     - 32,763
     - 118
   * - ``sweep``
     - 91,166
     - 275

The first version of the port check judged from time zero, and it failed the resets run on
235 samples before the first reset, where the bench itself checks nothing. The check now
starts at each clock's first reset, and the resets run passed again with it.

What was not checked
--------------------

* Delays. The runs are zero-delay, so they show that the routed netlists act as the RTL
  cycle by cycle on these runs, not that they meet timing, which rests on sign-off timing
  and flat timing. Glitches, hold and the clock tree's skew are not simulated.
* Other seeds and start states than seed 1 from all unknown.
* Test mode and scan, which ``make scan-sim-top`` covers on the placed netlists.
