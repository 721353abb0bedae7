==========================================
R12: third clock tree attempt
==========================================

The hooks of run R10 were taken further on the final flow's placement
(SRAM rows 0.4 µm above the routing grid), with 4 threads, to bring the
latency below both controllers down by about 0.5 ns. Each figure comes from
``scripts/clock_report`` at one corner, without derates, on placement
parasitics. Column A is the hooks of run R10 on the earlier placement,
which run R10 reports; columns B to D are on the final placement.

=============================== ===================== ===================== ===================== =====================
Figure                          A: R10 hooks          B: lines of 4         C: lines of 2         D: C, clk1 at 0.125
=============================== ===================== ===================== ===================== =====================
clk_core ss, total / below      3.976 / 3.226         4.005 / 3.280         3.982 / 3.170         3.982 / 3.169
clk_evt ss, total / below       4.528 / 3.296         4.586 / 3.455         4.470 / 3.328         4.470 / 3.328
Skew clk_core, ss / ff          0.576 / 0.281         0.653 / 0.271         0.607 / 0.237         0.596 / 0.226
Skew clk_evt, ss / ff           0.300 / 0.146         0.298 / 0.130         0.299 / 0.136         0.299 / 0.136
Skew shift, ss / ff             0.576 / 0.281         0.653 / 0.271         0.607 / 0.261         0.596 / 0.248
Head lead at ss                 -0.553 to -0.271      -0.632 to -0.402      -0.560 to -0.262      -0.532 to -0.291
Delay cells                     1,212 + 61            1,354 + 44            1,288 + 59            1,288 + 59
Hold buffers                    387                   377                   430                   430
Stage time                      908 s                 1,508 s               1,304 s               1,427 s
=============================== ===================== ===================== ===================== =====================

The trunk lines now end on the builder's branch buffers without a driver
of their own, each pair of branch buffers gets its own line (16 lines on
``clk_core``, 8 on ``clk_evt``), and a branch buffer with more than 16
loads after gate lifting is copied. The lines are balanced after gate
lifting, and ``clk1`` is fitted from chains of up to two cells so that the
latest head register leads it by 0.125 ns at ff.

Version D meets the skew limits (0.596 ns on ``clk_core``), and misses both
insertion targets by about the same amount as run R10. Most of the gain from
dropping the line-end drivers was lost again: the last repeater of a line
now drives its branch buffers 1.6 to 2.2 mm apart (about 1.0 ns at ss), each
branch buffer drives up to 16 leaves and lifted gates over about 700 µm
(0.6 to 0.9 ns), and with 16 lines the controller's multiplexer became
0.09 ns slower. Gated registers add the gate (about 0.6 ns) and a leaf
buffer (0.37 ns), so they stay the latest, and balancing holds the mean
only 0.1 ns below them. The ``clk_evt`` tree below its controller became
0.16 ns longer than the ``clk_core`` tree (0.07 ns in run R10).

With runs R07, R10 and this one, the insertion targets have been missed by
three different attempts, and stay open with the best figures of
3.976 ns on ``clk_core`` (run R10) and 4.470 ns on ``clk_evt`` (this run).
The die sets about 2.7 ns below the controller for the farthest register
(run R10), and the gate and leaf of gated registers come on top of a trunk
whose ends reach across the field. Version D was not adopted in the flow:
it was not routed, and it gives up the equal latency below both
controllers. The full run (run R13) uses the hooks of run R10.
