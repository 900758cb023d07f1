merida_pxb: clock skew over the hierarchy
=========================================

The specification limits the clock skew over every register of both levels
to 120 ps. The figure given before, 103.8 ps, was the worst launch-to-capture
skew of ``report_clock_skew`` in the flat timing, which holds the 25 ps setup
uncertainty, the derates and the reconvergence credit, so it is not that
figure.

``make check-flat-timing`` now reads the clock latency report of the flat
design (the top's netlist with six partitions, each with its own parasitics)
at each corner and mode, after the derates are removed and with no
uncertainty, and prints the spread of clock arrival over every register and
macro clock pin of both levels, from the rising edge that the registers use.
It fails above 120 ps.

.. list-table:: Clock arrival at every register and macro clock pin, flat
   :header-rows: 1

   * - layout
     - clock
     - SS arrival
     - SS skew
     - FF arrival
     - FF skew
   * - 244.62 um tall die
     - ``clk``
     - 470.0 to 538.9 ps
     - 68.9 ps
     - 268.1 to 312.9 ps
     - 44.9 ps
   * - 2:1 outline, the flow
     - ``clk``
     - 478.6 to 547.3 ps
     - 68.8 ps
     - 270.8 to 317.2 ps
     - 46.5 ps
   * - 2:1 outline, the flow
     - ``tck``
     - 314.2 to 334.6 ps
     - 20.4 ps
     - 178.1 to 188.6 ps
     - 10.6 ps

The three modes read the same arrivals, since the mode files change only
case analysis on data pins. On the 2:1 outline the earliest ``clk`` pins are
the west column stage's registers in the spine (``u_column_stage0``), and the
latest are a vertex register file's ``rclk`` at SS and a partition's owner
queue register at FF, both in ``u_source5``.
On the same layout the launch-to-capture skew, with uncertainty and derates,
is 103.7 ps for setup.

The check was seen to fail on a copy of the top's netlist with twelve
``BUFx2_ASAP7_75t_R`` ahead of ``u_source0``'s clock pin: 366.3 ps at SS
(arrival 472.8 to 839.1 ps) and 184.0 ps at FF.

The 2:1 rows are from the flat timing of the layout that the flow built
before the sign-off run, which equals the one in the README's run. The
falling edge at ``tck``'s negative-edge output register is not counted, since
its path is a half cycle of a 40 ns clock.
