Alert-ready paths and the port registers' band
==============================================

After the top was rebuilt on its new grid (top_route_6), the only setup misses at SS were
the paths from ``alert_ready`` into the alert output registers (``u_alert_out``), -13.0 ps
in the ECO stage's first timing. The path is ten cells deep, all SLVT already:

.. code-block:: text

   285.0 1051.8 ^ input external delay
         1063.9 ^ alert_ready (in)
         1110.0 ^ input471/Y (BUFx12f_ASAP7_75t_SL)     two buffers from the pin
         1227.3 ^ _078486_/Y (OA211x2_ASAP7_75t_SL)     load, grant, pop
         1308.3 ^ rebuffer9206/Y (BUFx10_ASAP7_75t_SL)  27 loads
         1372.3 v u_alert_out.u_east.out_data[32]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)

In ``fcor_alert_out`` the port's ready sets ``load``, which gates the round-robin grants,
which set each skid buffer's ``pop``, which selects the next head and enables the output
register, so the port drives four levels of logic before the 400 register enables.

The ECO stage clocks the late registers later through skew buffers of their own. With the
gain of one buffer capped at 22 ps (top_eco_2) setup met at sign-off, but nine registers
arrived 36.3 ps after the port registers' mean at SS, against the band of 35.7 ps. A
second run bounded each skewed register's late arrival at 32 ps from the mean, by the
stage's own arrival figures, and also timed the port paths against the port registers'
mean as the specification counts them (``ECO_SKEW_BAND=32``, ``TOP_ECO_PORT_MEAN=1``, on
the same routed database; top_eco_3). Sign-off (``--only slack,clocks`` on that layout) read it worse on both:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 390 s
     fail setup/func/SS: -0.004567 ns (at least 0), alert_ready to
     u_alert_out.u_east.out_data[32]$_DFFE_PP_/D; 1 of 28123 endpoints miss
   FAIL  clocks       15 of 16 items passed, 1203 s
     fail port_skew/func/SS/core_clk: 0.041117 ns (at most 0.0357),
     u_alert_out.u_east.out_data[158]$_DFFE_PP_/CLK at 0.7597, mean 0.7186; 18 of 1577 port registers over

The stage's own figure for that register was 34.3 ps after the mean (its late arrival on
its own extraction), 7 ps under sign-off's. ``make port-skew`` reads it lower still (29.2 ps
on top_eco_2, as the middle of early and late arrival), so neither the stage's bound nor
our own check can stand for sign-off's band on these registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_eco_2 (cap per buffer)
     - bounded at 32 ps (top_eco_3, not kept)
   * - Setup at SS (sign-off)
     - +3.7 ps
     - -4.6 ps
   * - Latest port register after the mean (sign-off)
     - 36.3 ps, 9 registers over
     - 41.1 ps, 18 registers over
   * - Descriptor inputs against the port registers' mean (stage's timing)
     - -7.7 ps (``make flat-timing``)
     - -15.1 ps

The present layout stays top_eco_2. The ECO stage with both options off rebuilt it to the
same DEF from the same routed database. The cone needs about 36 ps of skew, so the fix
belongs in the RTL: the next state of each alert register computed from registered
signals for both values of ``alert_ready``, and ``alert_ready`` selecting last.
