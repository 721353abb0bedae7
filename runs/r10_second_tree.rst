==========================================
R10: second clock tree
==========================================

The clock-tree hooks were rebuilt and tried with 4 threads, first on the
placement of run R04 and then on a placement with the 400 µm channel (the
SRAM rows still 0.8 µm above the routing grid). Each figure comes from
``scripts/clock_report`` at one corner, without derates, on placement
parasitics. The runs are compared in the next table (ss unless marked).

===== ============================ ============= ============= =========== =========== =========== =========== =======
Run   Change                       clk_core      clk_evt       Skew core   Skew evt    Shift       Delay cells Hold
                                   mean / below  mean / below  ss / ff     ss / ff     ss / ff     core + evt  buffers
===== ============================ ============= ============= =========== =========== =========== =========== =======
R07   first hooks                  6.195 / 5.1   6.657 / 5.3   0.924/0.446 0.508/0.215 0.924/0.530 2,187 + 108 1,803
full1 gate clones                  5.885 / 4.767 6.245 / 5.028 0.535/0.259 0.355/0.154 0.592/0.260 1,370 + 31  358
full2 pin buffers, trunk lines     4.964 / 4.149 4.910 / 4.113 0.732/0.279 0.422/0.179 0.732/0.343 1,223 + 23  570
full5 400 µm channel, gates lifted 3.979 / 3.229 4.392 / 3.174 0.718/0.304 0.407/0.180 0.775/0.318 751 + 25    475
full8 buffer under each gate gone  3.976 / 3.226 4.528 / 3.296 0.634/0.293 0.300/0.146 0.634/0.293 1,215 + 61  390
final cap on the clk1 lead         3.976 / 3.226 4.528 / 3.296 0.624/0.281 0.300/0.146 0.624/0.281 1,214 + 61  389
===== ============================ ============= ============= =========== =========== =========== =========== =======

The raw tree of the builder showed three losses. The mode multiplexer drove
a 1.8 mm wire (about 1.5 ns), the builder's H-tree had eight stages of 0.4
to 0.5 ns, and gated registers arrived 1.5 to 2.5 ns after their gate's
clock pin, because a gate's registers spread over up to 2 mm of a row and
got four buffer levels below it. Larger sink clusters alone gave fewer but
slower levels and no gain.

The hooks now do the following. Each clock gate whose registers number more
than 32 or spread over more than 400 µm is split, with a copy of the gate at
the centre of each part (478 copies). The builder's two-level trees on the
clock pins are replaced by one ``clkbuf_16`` at each pin, which saved
0.3 ns ahead of each controller. The upper levels of the builder's tree are
replaced by eight trunk lines from each controller, with ``clkbuf_16``
repeaters every 1.5 mm kept off the SRAMs. Every gate moves one level up the
tree and loses the buffer below it. Early groups get delay cells of 0.9,
0.55 or 0.22 ns near their registers, and the latest branch is never
delayed. ``clk0`` hangs on the nearest leaf, and ``clk1`` on a head
register's net behind a ``clkbuf_16`` or ``clkbuf_8``, so that the heads
lead it by 0.3 to 0.55 ns at ss and at least 0.13 ns at ff.

The die sets a floor. The farthest core register lies 2.93 mm (Manhattan)
from the controllers at the south centre, and a straight line of three
``clkbuf_16`` repeaters 1.9 mm apart reached it in 1.88 ns at ss. With a
gate (0.33 ns) and a leaf (0.45 ns), about 2.7 ns below the controller are
fixed by the distance. Ahead of the controllers the pin buffer and
multiplexer take 0.75 ns on ``clk_core``, and 1.23 ns on ``clk_evt``, whose
pin lies on the west edge 1.6 mm away. The die therefore allows about 3.4 ns
on ``clk_core`` and 3.9 ns on ``clk_evt``, at the edge of the 3.5 and 4.0 ns
targets. The tree gives 3.23 ns below the controller, about 0.5 ns over the
floor, mostly from the driver at the end of each trunk line and the builder's
branch buffer before the leaf. Ending each line directly on the leaf
buffers is the next step.

The remaining ``clk_core`` skew (0.024 ns over the limit) lies between a
head register and a ``clk1`` pin. The lead of the heads must be at least
0.1 ns at ff, and cells are about 0.38 times as fast at ff as at ss, so the
lead lands at 0.3 to 0.55 ns at ss. Two attempts to align the heads of all
macros made the skew worse (0.78 and 0.71 ns) and were dropped.
