==========================================
R07: first clock tree
==========================================

The placed database of run R04 was taken through ``make cts`` with 8
threads, with the clock-tree hooks as committed with this record. The hooks
take the SRAM clock pins off the clock nets during tree building and put
them back on the register tree, build the trees below both clock
controllers, lift gate levels and add delay cells to balance early groups,
then read the flow SDC again with ``::clock_tree_built`` set and repair
timing at both corners. The stage took 673 s.

The tree was measured with ``scripts/clock_report`` on the resulting
database (placement parasitics). The figures are given in the next table,
against the targets of the requirements.

===================================== =========== =========== ============
Figure                                ss          ff          Target
===================================== =========== =========== ============
Insertion, clk_core, mean (func)      6.195 ns                3.5 ns
Insertion, clk_evt, mean (func)       6.657 ns                4.0 ns
Skew, clk_core (func and capture)     0.924 ns    0.446 ns    0.6 ns
Skew, clk_evt (func and capture)      0.508 ns    0.215 ns    0.6 ns
Skew, all flops (shift)               0.924 ns    0.530 ns    0.8 ns
===================================== =========== =========== ============

The check failed five items. About 1.1 ns (clk_core) and 1.4 ns (clk_evt)
of the insertion lie ahead of the controllers' outputs, and about 5 ns below
them. The tree below the controllers is far deeper than the 2.4 ns that the
target leaves, because 11,260 core sinks and the balancing delay cells
(2,187 on clk_core, 108 on clk_evt) stack up. The worst skew is set by the
SRAM clock pins, which arrive last (``u_engine_2/u_grid_sram.u_macro/clk1``
at ss), against the write-side registers of engine 1, which arrive first.

Hold repair inserted 1,803 buffers (0.6% of the area) and stopped with
RSZ-0064 at -0.461 ns, on the reset pins of flops, for example::

    final |  1 | 1803 | 0 | +0.6% | -0.461 | -5.015 | u_pulse.pulse_number[5]$_DFF_PN0_/RESET_B

The causes to work on next are the depth of the tree below each controller
(a trunk with fewer levels and larger drivers, and fewer delay cells on
early groups), the SRAM clock pins hung too late on the tree, and the
removal paths of the reset nets at the fast corner. The head-register
arrival against each SRAM's clk1 was not yet reported. Routing was not
started, since the tree misses its targets.

The mode reports on the same database (placement parasitics) gave setup
WNS of -3.86 ns in func and -4.27 ns in capture at ss (TNS -148 ns and
-138 ns), and hold WNS of -0.54 ns in shift at ss. Register-to-register
paths had +1.50 ns of setup slack at ss. The setup misses lie on paths
from ports that ``set_max_delay -ignore_clock_latency`` bounds (``reg_*``,
the reset pins, and ``scan_en`` into 14,700 scan-enable pins in the flow
SDC), which still carry the capturing register's latency in OpenSTA, and on
``test_capture_sel`` into the controllers' own flops. The shift hold misses
are on ``evt_*`` inputs, which the flow SDC gives no ``clk_shift`` input
delay. These are constraint faults to fix before the next tree run.

Global routing was tried twice on this database and stopped after 12 and
10 minutes without converging (over 62,000 overflowing edges with layer
adjustments of 0.45, 0.35, 0.15 and 0.15, and 24,000 to 43,000 with 0.30,
0.20, 0.10 and 0.10). The worst spots were the west end of row 0's read
channel and the central channel at row 3, which need floorplan or
placement changes rather than layer settings.
