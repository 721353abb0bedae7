==========================================
mg_evb integration datasheet
==========================================

.. sectnum::

Design
======

``mg_evb`` builds neutron events for four boron-10 multi-grid detector
modules. It takes wire and grid hits on two 48-bit valid/ready streams in
the facility clock domain ``clk_evt``, builds events in the core clock
domain ``clk_core`` with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, and sends them on one 64-bit valid/ready stream. It also carries
the 97-bit beam-monitor bus from its south edge to its north edge and has an
asynchronous register port. Each fast clock enters through an on-chip clock
controller for at-speed test, and every flop outside the controllers is on
one of 16 scan chains.

The block is a flat sky130hd macro of 2,719.06 µm by 2,268.48 µm, fixed at
RTL freeze (mg_evb block specification, section 6.2). Its behaviour at the
ports is given in the interface document (mg_evb interface and register
map), and the design behind it in the block specification.

The measured figures in this datasheet come from run R30, the layout of
release 1.1 and of its hand-off views, and each table names its run. R30 is
a ``make signoff`` from an empty build at commit 8d33e33 (record "R30: make
signoff from an empty build at commit 8d33e33") and gives SIGNOFF PASS. The
block is not signed off, because one target of its own clock report, the
``clk_core`` insertion delay, is missed, and it is listed in section 8. Figures on paths into or out of the SRAMs, the power and the IR
drop rest on the macro's typical-only Liberty view and are marked as
estimates.

Release 1.1.1 is commit 0f108b5 with the layout of run R32 (record "R32:
make signoff from an empty build at commit 0f108b5"), which also gives
SIGNOFF PASS and misses only the ``clk_core`` insertion delay (4.396 ns).
Its clock tree and balance differ from R30's. Where a figure of R32 is
given below, the text names R32; every table still gives R30's figures,
which R32's layout does not repeat: on R32 the mean port register arrival
is 4.391 ns on ``clk_core`` at ss, the worst setup +0.865 ns (capture, ss),
the worst hold +0.009 ns (ff), the power 129.0 mW and the IR drop 0.307%.
``make handoff`` and ``make handoff-check`` ran on R32's layout (4 passed,
0 failed); the tables of hand-off views below give R30's.

Clocks
======

Clock inputs
------------

The block has the three clock inputs listed in the next table. ``clk_core``
and ``clk_evt`` are asynchronous to each other, and every path between them
passes through a two-stage synchronizer or is held stable by one. The duty
cycle of the clocks is not specified.

=========== ================== ========== ============ ================= ===========
Clock       Source             Period     Frequency    Setup uncertainty Pin edge
=========== ================== ========== ============ ================= ===========
clk_core    chip PLL           13.333 ns  75 MHz       0.40 ns           south
clk_evt     facility receiver  11.356 ns  88.0525 MHz  0.35 ns           west
clk_shift   test pin           40 ns      25 MHz       0.40 ns           south
=========== ================== ========== ============ ================= ===========

The constraints take a hold uncertainty of 0.05 ns on every clock.
``clk_core`` and ``clk_evt`` must keep running in shift and capture,
because the sequencers of the clock controllers run on them.

Clock controllers
-----------------

Each fast clock reaches its domain through its own controller
(``u_occ_core`` for ``clk_core``, ``u_occ_evt`` for ``clk_evt``). In the
controller the functional clock passes, in order, an integrated clock gate,
a multiplexer on ``scan_en`` that selects ``clk_shift`` when high, and a
multiplexer on ``test_mode`` that selects the functional clock when low.
``clk_shift`` drives the shift input of both controllers. The controllers'
flops are cleared while ``test_mode`` is low, so the functional clocks pass
from power-up.

The clock of each domain follows the test pins as the next table shows.

=========== ======== ==================== =========================== ===========================
test_mode   scan_en  test_capture_sel     ``clk_core`` domain         ``clk_evt`` domain
=========== ======== ==================== =========================== ===========================
0           0        0                    ``clk_core``                ``clk_evt``
1           1        held for the pattern ``clk_shift``               ``clk_shift``
1           0        0                    two ``clk_core`` pulses     none
1           0        1                    none                        two ``clk_evt`` pulses
=========== ======== ==================== =========================== ===========================

``u_occ_evt`` stands beside the ``clk_evt`` pin on the west edge, and
``u_occ_core`` by the ``clk_core`` and ``clk_shift`` pins on the south edge.

Insertion delay
---------------

The port budgets (section 5.2) count from the mean clock arrival at the
block's port registers. The registers of a neighbour that exchanges data
with the block must therefore be clocked later than the block's clock pin
by that arrival, so that both ends of each port path see the same edge.
The clock trees are built to 3.5 ns for ``clk_core`` and 4.0 ns for
``clk_evt``, each within 0.15 ns, in functional mode at ss (block
specification, section 8.2). Run R30 meets the ``clk_evt`` target and
misses the ``clk_core`` target (4.372 ns against 3.5 ns).

The mean arrivals of run R30 on sign-off's parasitics are given in the next
table. The port register figures are sign-off's (287 port registers on
``clk_core``, 127 on ``clk_evt`` and 478 in shift), and the figures over
every sink are the clock report's (11,244 sinks on ``clk_core``, 2,046 on
``clk_evt`` and 13,274 flops in shift). The clock report reads no typical
corner.

======= =========== ======== =============== ================ ================ =====
Mode    Clock       Corner   Target          Port registers   Every sink       Run
======= =========== ======== =============== ================ ================ =====
func    clk_core    ss       3.5 ± 0.15 ns   4.367 ns         4.372 ns         R30
func    clk_core    tt                       2.400 ns                          R30
func    clk_core    ff                       1.581 ns         1.582 ns         R30
func    clk_evt     ss       4.0 ± 0.15 ns   4.031 ns         4.048 ns         R30
func    clk_evt     tt                       2.188 ns                          R30
func    clk_evt     ff                       1.436 ns         1.441 ns         R30
capture clk_core    ss                       4.922 ns         4.928 ns         R30
capture clk_core    tt                       2.659 ns                          R30
capture clk_core    ff                       1.742 ns         1.744 ns         R30
capture clk_evt     ss                       4.990 ns         5.012 ns         R30
capture clk_evt     tt                       2.670 ns                          R30
capture clk_evt     ff                       1.745 ns         1.752 ns         R30
shift   clk_shift   ss                       7.038 ns         7.040 ns         R30
shift   clk_shift   tt                       3.814 ns                          R30
shift   clk_shift   ff                       2.506 ns         2.506 ns         R30
======= =========== ======== =============== ================ ================ =====

The shift insertion delay has no target. It includes the line of
``clkbuf_16`` repeaters at most 200 µm apart that carries ``clk_shift`` to
``u_occ_evt``, and the pads ahead of ``u_occ_core`` that match it. The line
raised the mean shift arrival at ss by 1.62 ns on the tree estimate
(record "R25a: clk_shift on a line of repeaters"). Its skew over all flops
is 0.510 ns at ss on run R30, against a limit of 0.8 ns (0.507 ns on run
R32, the layout of release 1.1.1, and 0.525 ns on trial R31g; record "R32:
make signoff from an empty build at commit 0f108b5").

The largest distance of a port register's clock from that mean (port skew)
is given in the next table, with the allowance that the port budgets take
(block specification, section 5.3) and the limit of sign-off. Capture mode reads within 0.003 ns
of the functional figures.

=========== ======= ======== ========== ========== ============ =====
Clock       Mode    Corner   Port skew  Allowance  Sign-off     Run
                                                   limit
=========== ======= ======== ========== ========== ============ =====
clk_core    func    ss       0.232 ns   0.27 ns    0.5 ns       R30
clk_core    func    tt       0.140 ns   0.27 ns    0.5 ns       R30
clk_core    func    ff       0.091 ns   0.27 ns    0.5 ns       R30
clk_evt     func    ss       0.137 ns   0.23 ns    0.5 ns       R30
clk_evt     func    tt       0.088 ns   0.23 ns    0.5 ns       R30
clk_evt     func    ff       0.071 ns   0.23 ns    0.5 ns       R30
clk_shift   shift   ss       0.223 ns   0.80 ns    1.2 ns       R30
clk_shift   shift   tt       0.133 ns   0.80 ns    1.2 ns       R30
clk_shift   shift   ff       0.112 ns   0.80 ns    1.2 ns       R30
=========== ======= ======== ========== ========== ============ =====

Every port skew of run R30 is within the allowance of the port budgets.
On run R32 ``clk_core`` port skew is 0.343 ns at ss (0.173 ns at tt,
0.101 ns at ff), over the allowance of 0.27 ns and within sign-off's
0.5 ns; ``clk_evt`` 0.150 ns and ``clk_shift`` 0.318 ns are within theirs.
R32's port paths meet setup and hold at sign-off in every mode and corner.

Resets
======

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer in its own clock, and each must be held
low for at least 16 ``clk_core`` cycles (213.3 ns, 18.8 ``clk_evt``
cycles). This covers the flush of the hit FIFOs by a ``clk_core`` reset
alone (87.4 ns, block specification, section 9.6). A power-up reset must
hold both pins low together, because the hit FIFO pointers and the pulse
number are cleared only when both domains are in reset (block
specification, section 2.2). A power-up reset
holds both pins low together for at least 16 ``clk_core`` cycles. Each
path from a reset pin is bounded to 11.356 ns in the functional
constraints.

While ``test_mode`` is high the synchronizers are bypassed, and both reset
pins must stay high. The behaviour at the ports is given in the next table
(mg_evb interface and register map, section 8).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Behaviour at the ports
   * - ``rst_evt_n`` alone
     - Both ``evt_*_ready`` are low from the fall of ``rst_evt_n``. With the
       core domain out of reset they rise on the fifth ``clk_evt`` rising
       edge after ``rst_evt_n`` rises (the sixth where a synchronizer
       resolves late). At most the hit of each stream accepted at the last
       ``clk_evt`` rising edge before ``rst_evt_n`` falls is discarded, and
       hits already in the hit FIFOs are built into events. The pulse number
       is kept.
   * - ``rst_core_n`` alone
     - Both ``evt_*_ready`` are low from the fall of ``rst_core_n``, and no
       hit is taken during the reset. They rise on the fifth ``clk_evt``
       rising edge after ``rst_core_n`` rises (the sixth where a
       synchronizer resolves late).
       ``out_valid``, ``bm_out_valid`` and ``reg_ack`` are low during the
       reset, and every register and counter returns to its reset value.
       ``bm_out_valid`` stays low until two cycles after the reset ends.
   * - Both resets together
     - The hit FIFOs and the pulse number are cleared, and both
       ``evt_*_ready`` rise on the ninth to eleventh ``clk_evt`` rising edge
       after the later reset ends.
   * - Either reset
     - No port accepts a transfer while the logic behind it is in reset,
       and a register request made during a reset is served after it ends.

Test modes
==========

Shift
-----

Every flop except the 18 sequencer flops of the two controllers is on one
of 16 scan chains from ``scan_in[i]`` on the south edge to ``scan_out[i]``
on the north edge. The chains shift on the rising edge of ``clk_shift``. A
load is applied in these steps:

1. Hold ``rst_core_n`` and ``rst_evt_n`` high, keep ``clk_core`` and
   ``clk_evt`` running, and set ``test_mode`` high.
2. Set ``test_capture_sel`` for the pattern. It is held from before the
   shift until the capture has ended.
3. With ``clk_shift`` low, raise ``scan_en``.
4. Apply one ``clk_shift`` cycle for each flop of the longest chain (830 on
   run R30, 33.2 µs at 25 MHz).
5. With ``clk_shift`` low, lower ``scan_en``, which starts the capture.

In shift every data port is budgeted at 20 ns against ``clk_shift``, half
its period (section 5.2).

Capture
-------

In capture the controller that ``test_capture_sel`` selects (0 for
``clk_core``, 1 for ``clk_evt``) synchronizes the fall of ``scan_en``
through two stages, waits 4 cycles and then gives exactly two pulses of its
functional clock at the functional period. The pulses start within 8
functional cycles of the fall. The other domain gets no pulse. One
pattern thus tests one domain, and paths between the domains are not tested at
speed. ``clk_shift`` must stay low through the capture, and ``scan_en`` must
not rise before the second pulse has ended, because the shift multiplexer
switches without a runt only while the clock gate is closed. The sequencer
is then idle until ``scan_en`` rises for the next shift, which unloads the
response.

The capture simulation of run R30 on its routed netlist gave the pulses in
the next table, three captures in each domain.

=========== ======================= ======================== ============ =====
Domain      First rising edge       Second rising edge       High time    Run
            after ``scan_en`` falls after ``scan_en`` falls
=========== ======================= ======================== ============ =====
clk_core    83.3 to 90.4 ns         96.6 to 103.7 ns         6.667 ns     R30
clk_evt     71.9 to 74.8 ns         83.3 to 86.2 ns          5.678 ns     R30
=========== ======================= ======================== ============ =====

Scan chains
-----------

The chains of run R30 are given in the next table, with the pin positions of
its abstract LEF (x in die coordinates). The 30 lockup latches between the
trees of the two controllers add no shift cycle. The scan flush of run R30
shifted random data through every chain without a mismatch.

======= ============ ============== ========= =====
Chain   ``scan_in``  ``scan_out``   Flops     Run
======= ============ ============== ========= =====
0       122.59 µm    116.15 µm      830       R30
1       739.91 µm    948.75 µm      830       R30
2       946.91 µm    1,071.11 µm    829       R30
3       1,175.07 µm  1,129.07 µm    830       R30
4       1,188.87 µm  1,227.51 µm    830       R30
5       1,220.15 µm  1,237.63 µm    829       R30
6       1,250.51 µm  1,295.59 µm    830       R30
7       1,298.35 µm  1,362.75 µm    829       R30
8       1,320.43 µm  1,353.55 µm    830       R30
9       1,368.27 µm  1,389.43 µm    830       R30
10      1,403.23 µm  1,464.87 µm    829       R30
11      1,455.67 µm  1,508.11 µm    830       R30
12      1,539.39 µm  1,558.71 µm    830       R30
13      1,624.03 µm  1,600.11 µm    829       R30
14      1,739.95 µm  1,934.07 µm    830       R30
15      2,151.19 µm  1,980.99 µm    829       R30
======= ============ ============== ========= =====

The chains hold 13,274 flops in all (run R30). Their lengths and pin
positions follow the placement. Those of run R30 are the same as those of
run R24, the layout of release 1.0.

Ports and pins
==============

Pin edges
---------

The pins stand on the edges given in the next table, on met2 on the north
and south edges and on met3 on the west and east edges. The fixed pins are
placed by the flow's pin script. The pin placer puts every other pin on its
edge from the cell placement. The order of those pins is not fixed, and
the abstract LEF of the release gives their positions. Positions are pin
centres in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 8 7 30 27 20 8

   * - Edge
     - Layer
     - Fixed pins
     - Other pins
     - Extent
     - Run
   * - West
     - met3
     - ``clk_evt``
     - ``rst_evt_n``, ``evt_t0_strobe``, ``evt_pulse_time``,
       ``evt_wire_*``, ``evt_grid_*``
     - y = 560.66 to 800.02 µm
     - R30
   * - East
     - met3
     - ``out_valid``, ``out_ready``, ``out_data[0]`` to ``out_data[63]``,
       in this order from south to north, 1.36 µm apart
     - none
     - y = 1,089.70 to 1,178.10 µm
     - R30
   * - South
     - met2
     - ``bm_in_valid``, ``bm_in_data[0]`` to ``bm_in_data[95]``, in this
       order from west to east, 1.38 µm apart
     - ``clk_core``, ``rst_core_n``, ``clk_shift``, ``test_mode``,
       ``scan_en``, ``test_capture_sel``, ``scan_in``
     - x = 122.59 to 2,151.19 µm, pass-through at 1,293.29 to 1,425.77 µm
     - R30
   * - North
     - met2
     - ``bm_out_valid``, ``bm_out_data[0]`` to ``bm_out_data[95]``, each at
       the x of its ``bm_in_*`` pin
     - ``reg_*``, ``scan_out``
     - x = 116.15 to 2,716.99 µm, pass-through at 1,293.29 to 1,425.77 µm
     - R30

The pin placer may put other pins of an edge between the pass-through pins.
On run R30 these are ``scan_in[7]`` to ``scan_in[10]`` on the south edge
and several ``reg_*`` and ``scan_out`` pins on the north edge.
``reg_wdata[31:21]`` are not read by the block, because its widest writable
field has 21 bits, and on run R30 they stand at the north-east corner
(x = 2,707.79 to 2,716.99 µm).

The clock, reset and test pins of run R30 stand at the positions given in
the next table.

==================== ======= ======= ================== =====
Pin                  Edge    Layer   Position           Run
==================== ======= ======= ================== =====
``clk_evt``          west    met3    y = 599.42 µm      R30
``rst_evt_n``        west    met3    y = 568.82 µm      R30
``clk_core``         south   met2    x = 1,172.31 µm    R30
``test_mode``        south   met2    x = 1,175.99 µm    R30
``rst_core_n``       south   met2    x = 1,185.19 µm    R30
``test_capture_sel`` south   met2    x = 1,187.03 µm    R30
``clk_shift``        south   met2    x = 1,200.83 µm    R30
``scan_en``          south   met2    x = 186.07 µm      R30
==================== ======= ======= ================== =====

The ``clk_evt`` position is set by the pin script, level with the gap
between the SRAM rows of engines 0 and 1. The others are the pin placer's.

Signal routing inside the block uses met1 to met4, and met5 carries only
the supply straps. The abstract LEF of run R30 obstructs every layer from
li1 to met4 over the whole block, and met5 carries only the supply pins.

Port budgets
------------

The external delays that the block's constraints assume are given in the
next table (mg_evb interface and register map, section 2.2). They count
from the mean clock arrival at the port registers (section 2.3), at ss
(1.60 V, 100 C), with ``sky130_fd_sc_hd__buf_4`` driving each input and
20 fF on each output.

================================ =========== ============== =============
Ports                            Clock       Input delay    Output delay
================================ =========== ============== =============
``evt_*``                        clk_evt     0.5 to 4.5 ns  0 to 4.5 ns
``out_*``                        clk_core    0 to 6.7 ns    0 to 6.7 ns
``bm_in_*``                      clk_core    0 to 7.3 ns
``bm_out_*``                     clk_core                   0 to 6.0 ns
``scan_in``, ``scan_out``        clk_shift   0 to 20 ns     0 to 20 ns
Every other data port, in shift  clk_shift   0 to 20 ns     0 to 20 ns
================================ =========== ============== =============

The ``reg_*`` ports are asynchronous, and every path from or to them is
bounded to 11.356 ns without a hold check. ``test_capture_sel`` is bounded
in the same way in capture mode. The worst port paths of run R30 on
sign-off's parasitics are given in the next table. The paths that touch
an SRAM are estimates, and none of these does.

============================= ======= ======== ========== ================================ =====
Check                         Mode    Corner   Slack      Path                             Run
============================= ======= ======== ========== ================================ =====
Setup from an input           capture ss       +0.640 ns  ``out_ready`` to the packer's    R30
                                                          clock gate
Setup to an output            capture ss       +2.741 ns  to ``out_data[58]``              R30
Hold to an output             func    ff       +0.233 ns  to ``scan_out[6]``               R30
Hold to an output             shift   ff       +0.224 ns  to ``scan_out[6]``               R30
Hold from an input            shift   ff       +0.081 ns  ``evt_grid_data[29]`` to         R30
                                                          ``u_ingest_grid``
============================= ======= ======== ========== ================================ =====

Every port path of run R30 meets its budget.

Pass-through latency
--------------------

``bm_out_valid`` and ``bm_out_data`` repeat ``bm_in_valid`` and
``bm_in_data`` exactly two ``clk_core`` cycles later, through two register
stages without flow control. The latency is fixed by the RTL and does not
depend on the layout. The figures are given in the next table.

========================================= ===================================
Figure                                    Value
========================================= ===================================
Latency, ``bm_in_*`` to ``bm_out_*``      2 ``clk_core`` cycles (26.666 ns)
Input delay budget, ``bm_in_*``           0 to 7.3 ns
Output delay budget, ``bm_out_*``         0 to 6.0 ns
Reset                                     both valid stages cleared by
                                          ``rst_core_n``, data stages not
                                          reset
========================================= ===================================

Each ``bm_out_*`` pin stands on the north edge at the x of its ``bm_in_*``
pin on the south edge, and a neighbour sees the bus in the same bit order
on both sides. Because the data stages have no reset, ``bm_out_data`` is
unknown until two ``clk_core`` edges after the clock starts.

Power
=====

Supply connections
------------------

The block has one supply, ``VPWR``, and one ground, ``VGND``, for the
standard cells and the SRAMs. Both are pins on met5 in the abstract LEF, as
horizontal straps 1.6 µm wide that run from x = 5.52 µm to x = 2,713.54 µm,
5.52 µm inside the west and east edges of the die. The straps of the two
nets alternate, with the straps of each net 27.2 µm apart. Below them the block has met4 straps at 27.14 µm for each net and
met1 rails along the cell rows, and about 15 met5 straps of each net cross
each SRAM and reach its ``vccd1`` and ``vssd1`` stripes. The chip grid must
join the block at both ends of every met5 strap, on the west and east
edges. The straps of run R30 are given in the next table.

========= ========= ============================== ================ =====
Net       Straps    Centres                        Feed points      Run
========= ========= ============================== ================ =====
VPWR      83        y = 32.64 to 2,263.04 µm       166              R30
VGND      83        y = 19.04 to 2,249.44 µm       166              R30
========= ========= ============================== ================ =====

The IR-drop analysis feeds each net at 1 µm inside both ends of every strap
(x = 6.52 µm and x = 2,712.54 µm).

Power and IR drop
-----------------

The power of run R30 on the testbench workload and its static IR drop are
given in the next table. The power of the SRAMs is their Liberty power
plus the 6 mW for each macro that the sign-off configuration adds, about
10.2 mW a macro on run R30. The power and the IR drop are
estimates, because the SRAMs have a typical view only, and the activity
comes from a simulation without cell delays, which leaves out glitch power.

=============================================== ================ =====
Figure                                          Value            Run
=============================================== ================ =====
Total power, workload at tt (estimate)          129.7 mW         R30
SRAMs, eight macros (estimate)                  81.3 mW          R30
Clock network                                   29.9 mW          R30
Sequential cells                                9.2 mW           R30
Combinational cells                             9.3 mW           R30
Leakage, included above                         0.14 mW          R30
Static IR drop on VGND, limit 3% (estimate)     0.310% (5.58 mV) R30
Static IR drop on VPWR, limit 3% (estimate)     0.304% (5.48 mV) R30
=============================================== ================ =====

The worst drop on ``VGND`` lies at the ``clk_core`` trunk cell
``clk_core_trunk_7_branch_1`` at (1,174.38, 837.76) µm, and on ``VPWR`` at the wire SRAM of engine 1 at
(818.11, 868.53) µm (run R30).

Hand-off views
==============

``make handoff`` writes the views of the finished layout after
``make signoff``. The timing models and parasitics come from sign-off's
extraction of each corner, with the kit's maximum RC rules at ss, its
nominal rules at tt and its minimum rules at ff, and each model is written in a session of its own. The
views are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - View
     - Corner
     - Content
   * - ``mg_evb.gds``
     - none
     - Layout of the finished block
   * - ``mg_evb.lef``
     - none
     - Abstract with pins and obstructions
   * - ``mg_evb.v``
     - none
     - Netlist of the finished block
   * - ``mg_evb.pg.v``
     - none
     - Netlist of the finished block with supply pins
   * - ``mg_evb_ss.lib``
     - ss (``sky130_fd_sc_hd__ss_100C_1v60``, 1.60 V, 100 C)
     - Timing model from the functional constraints and sign-off's
       parasitics at ss, with the SRAMs' typical view
   * - ``mg_evb_tt.lib``
     - tt (``sky130_fd_sc_hd__tt_025C_1v80``, 1.80 V, 25 C)
     - Timing model from the functional constraints and sign-off's
       parasitics at tt, with the SRAMs' typical view
   * - ``mg_evb_ff.lib``
     - ff (``sky130_fd_sc_hd__ff_n40C_1v95``, 1.95 V, -40 C)
     - Timing model from the functional constraints and sign-off's
       parasitics at ff, with the SRAMs' typical view
   * - ``mg_evb_ss.spef``
     - ss, maximum RC
     - Parasitics of sign-off
   * - ``mg_evb_tt.spef``
     - tt, nominal RC
     - Parasitics of sign-off
   * - ``mg_evb_ff.spef``
     - ff, minimum RC
     - Parasitics of sign-off
   * - ``mg_evb_func.sdc``, ``mg_evb_shift.sdc``, ``mg_evb_capture.sdc``
     - every corner
     - Constraints of the three modes

The timing models count from the pins. The source latency of the clocks is
set to zero, and the inputs take a sharp edge in place of the driving cell,
so the chip adds its own clock latency and drivers. The models cover
functional mode only. The
constraints of shift and capture come with the netlist and the
parasitics. The views of release 1.1 were written by ``make handoff`` from
the layout and sign-off extraction of run R30, and ``make handoff-check``
loaded each of them without a failure (4 checks passed, none failed).

Open items
==========

Run R30 gives SIGNOFF PASS: every check of ``signoff run`` that applies to
the run passes (29 checks; frozen, rebuilt, levels, faults and record do not
apply to it), and the
block's own scan flush, four-state reset check and capture simulation pass.
The block is still not signed off, because one item of its own clock
report misses its target. That item is given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 28 38 8 26

   * - Item
     - Figure
     - Run
     - State
   * - ``clk_core`` insertion delay
     - 4.372 ns at ss against 3.5 ns within 0.15 ns, 0.691 ns up to the
       controller's output and 3.681 ns below it
     - R30
     - Missed by four attempts (R07, R10, R12, R16a). The segments that
       limit it are given in the block specification, section Latency
       budget.

Every other item of the clock report passes on run R30: ``clk_core`` skew
0.512 ns and ``clk_evt`` skew 0.285 ns against 0.6 ns, shift skew 0.510 ns
against 0.8 ns, ``clk_evt`` insertion 4.048 ns, and the head registers lead
``clk1`` of their SRAM by 0.264 to 0.484 ns at ss and by 0.128 to 0.204 ns
at ff, against 0.1 to 0.6 ns. The miss adds about 0.87 ns of clock
latency that the chip must give the neighbours of the ``clk_core`` ports:
the port budgets count from the arrivals of section 2.3, so a neighbour
clocked by those arrivals sees the budgets of section 5.2 as given.
