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

Detailed routing, GDS and sign-off
----------------------------------

Detailed routing with 14 threads reached zero violations and, with one
round of antenna repair and rerouting, took 38.5 minutes; 22 antenna
violations remained. The layout picture and the map of estimated routing
demand (RUDY, from the global-route database) are ``r13_layout.png`` and
``r13_congestion.png`` beside this record.

``signoff run`` (14 cores) gave the results in the next table, and wrote
its figures to ``runs/signoff.csv``.

============ ========= ==========================================================
Check        Result    Finding
============ ========= ==========================================================
lock         pass
design       pass
size         pass
bench        pass      RTL, 15 items
coverage     pass
mutants      pass
structure    pass
crossings    pass      12 items, ``test_capture_sel`` as a static input
placement    pass
grid         pass
macros       pass
parasitics   pass
corners      pass
constrained  pass
exceptions   pass
sdc          pass
routing      pass      no router violation, open or short
lvs          pass      without metal fill
gatesim      fail      every run fails on the final netlist: the SRAMs' clk1
                       hangs on the head registers' gated clock
equiv        fail      clk1 of the 8 SRAMs, same cause
rtl          fail      clk1, and ``u_packer.out_data[44:45]`` and
                       ``skid_data[44:45]`` in random cycles
antenna      fail      22 nets, most into SRAM ``din0`` on met4
electrical   fail      1,636 pins over 1 ns at ss (antenna diodes), 11 over
                       capacitance (worst the shift multiplexer of u_occ_evt)
slack        fail      shift hold -0.456 ns at ss between the domains
                       (Gray pointer to its synchronizer); capture setup
                       -0.245 ns from ``test_capture_sel``; func setup and
                       hold met at every corner
clocks       fail      9 clock pins over 150 ps at tt; port registers in
                       shift up to 1.514 ns from the mean
drc          pass      the kit's deck, 35 minutes
power, ir    error     the workload run fails on the final netlist (clk1)
goals        pass
record       written   ``runs/signoff.csv``
============ ========= ==========================================================

The verdict was ``SIGNOFF FAIL``, with 20 checks passed and gatesim,
equiv, rtl, antenna, power, ir, slack, clocks and electrical failed.

``make signoff`` then ran the own checks on the final layout and ended
with 3 steps passed and 2 failed (the sign-off run and the clock report).
Scan flush passes on all 16
chains (829 to 830 flops), the capture simulation passes in both domains,
and the clock report fails 7 items. With the extracted parasitics it reads
insertion of 4.246 ns on ``clk_core`` and 4.907 ns on ``clk_evt`` at ss,
skew 0.691 ns on ``clk_core``, shift skew 2.303 ns at ss and 0.844 ns at
ff, and one head register 0.608 ns ahead of ``clk1``.

Two faults stand out. The tree hooks of run R10 hung each SRAM's ``clk1``
on the clock net of its head registers, which a clock gate stops between
reads, so the read ports missed their reads and every gate-level run lost
events. The clock-tree figures could not show it, and the hooks now take
the gate's clock input. One tree run with that hookup (not routed) left
the head registers of most SRAMs up to 1.15 ns behind ``clk1`` at ss and
1.3 ns of skew on ``clk_core``, because the head registers of one macro sit
behind several gate copies, so the fit of ``clk1`` needs rework before the
next full run. The ``clk_shift`` path into ``u_occ_evt`` runs
through the controller's ``mux2_1`` shift multiplexer on a long wire
(1.93 ns at ss, 313.6 fF), since that controller now sits near its
registers, 1.6 mm from the ``clk_shift`` pin. This splits the trees in
shift, and it sets the shift skew, the shift hold misses between the
domains and the port skew. Sizing that multiplexer up with the mode
multiplexer, and padding ``clk_shift`` ahead of the nearer controller
instead, is the next step, together with the ECO stage for hold and slew
on the routed database and a way past ``EST-0104`` after the diodes.
