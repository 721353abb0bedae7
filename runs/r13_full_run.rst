==========================================
R13: first make signoff from an empty build
==========================================

``make signoff`` was started on a fresh clone with an empty build folder at
commit 648f059, with 8 threads. It stopped four times on faults of the
route-stage hooks, and each time it was continued on the same build at the
commit that mended the fault. The stages whose inputs had not changed were
kept by their hash stamps, so synthesis, floorplan and placement come from
the empty-build start and the clock tree from commit 17b948e. The stops
and the commits that followed are listed in the next table.

====================== ================================================ ==========
Stage                  Stop                                             Continued
====================== ================================================ ==========
clock tree             ``flatten_buffers`` met a tree builder's dummy   17b948e
                       load (a buffer without an output net)
gate after global      hold -0.344 ns at ss after antenna repair        d5a16ba
route
global route hook      ``EST-0104`` in the hold repair after the        3e230ae,
                       diodes, three times in different orders         18be05b,
                                                                        2a2249e
global route hook      slew repair after the diodes added; metal fill   b6e9224,
                       off; one antenna round after detailed routing,   7edeec9,
                       and 14 threads from global routing on            6c61b1f
====================== ================================================ ==========

Synthesis gave 56,882 cells (473,470 µm²), as at RTL freeze, and
placement took 26 minutes. Clock-tree synthesis took 20 minutes and split
137 clock gates into 488 copies. The clock report on the tree (placement
parasitics, no derates) gave the figures in the next table.

===================================== =========== =========== ============
Figure                                ss          ff          Target
===================================== =========== =========== ============
Insertion, clk_core (through u_occ)   4.362 ns    1.674 ns    3.5 ns at ss
Insertion, clk_evt (through u_occ)    4.797 ns    1.840 ns    4.0 ns at ss
Below u_occ_core / u_occ_evt          3.613 /     1.397 /
                                      3.658 ns    1.365 ns
Skew, clk_core                        0.658 ns    0.243 ns    0.6 ns
Skew, clk_evt                         0.278 ns    0.138 ns    0.6 ns
Head registers less clk1              -0.562 to   -0.227 to   -0.6 to
                                      -0.267 ns   -0.105 ns   -0.1 ns
Utilization with the SRAMs            49.5%
===================================== =========== =========== ============

The tree added 2,064 delay cells on ``clk_core`` and 46 on ``clk_evt``,
against 1,214 and 61 on the placement of run R10, and 498 hold buffers at
both corners (10 between the domains). On the same database the mode
reports gave setup slack of +0.927 ns (func), +8.283 ns (shift) and
+0.889 ns (capture) at ss, and hold slack of +0.033 ns, +0.006 ns and
+0.033 ns at ff.

Global routing converged to zero overflow in 12 minutes with 14 threads.
The flow's repair at global route left hold met by 0.05 ns, antenna repair
then inserted about 10,000 diodes, and the hold repair after the diodes
stopped with ``EST-0104`` again, so the gate read register hold of +0.195 ns
at ss and -0.201 ns at ff and failed. ``make signoff`` goes on past a failed
gate, so detailed routing started from that database.
