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

The measured figures in this datasheet come from run R39, the layout of
the RTL at commit 6df801d, with the pulse number's clear repaired, and of
its hand-off views, and each table names its run (record "R39: make
signoff of the pulse number repair"). R39 is a ``make signoff`` from an
empty build on a clean clone at commit 013aae9 with 12 threads, resumed at
commit fb68bd6 after a stop with the same stage inputs. Its first sign-off
failed on 8 pins over the 1 ns transition limit, on two nets with several
loads. Commit 6df801d extends the slew ECO stage (``make eco``) to such
nets, and the slew ECO stage, fill, GDS, ``signoff run`` and the own
checks then ran again at 6df801d. R39 gives SIGNOFF PASS, and the block's
own scan flush, four-state reset check, reset structure check and capture
simulation pass. The block is not signed off, because one target of its
own clock report, the ``clk_core`` insertion delay (4.510 ns at ss against
3.5 ns), is missed, and it is listed in section 8. Figures on paths into
or out of the SRAMs, the power and the IR drop rest on the macro's
typical-only Liberty view and are marked as estimates.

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
specification, section 8.2). Run R39 meets the ``clk_evt`` target
(4.050 ns) and misses the ``clk_core`` target (4.510 ns against 3.5 ns).

The mean arrivals of run R39 on sign-off's parasitics are given in the next
table. The port register figures are sign-off's (284 port registers on
``clk_core``, 131 on ``clk_evt``, of which 129 in capture, and 477 in
shift), and the figures over every sink are the clock report's (11,267
sinks on ``clk_core``, 2,058 on ``clk_evt`` and 13,309 flops in shift). The
clock report reads no typical corner.

======= =========== ======== =============== ================ ================ =====
Mode    Clock       Corner   Target          Port registers   Every sink       Run
======= =========== ======== =============== ================ ================ =====
func    clk_core    ss       3.5 ± 0.15 ns   4.505 ns         4.510 ns         R39
func    clk_core    tt                       2.476 ns                          R39
func    clk_core    ff                       1.630 ns         1.632 ns         R39
func    clk_evt     ss       4.0 ± 0.15 ns   4.033 ns         4.050 ns         R39
func    clk_evt     tt                       2.187 ns                          R39
func    clk_evt     ff                       1.433 ns         1.438 ns         R39
capture clk_core    ss                       5.089 ns         5.095 ns         R39
capture clk_core    tt                       2.750 ns                          R39
capture clk_core    ff                       1.800 ns         1.802 ns         R39
capture clk_evt     ss                       4.967 ns         4.988 ns         R39
capture clk_evt     tt                       2.655 ns                          R39
capture clk_evt     ff                       1.733 ns         1.739 ns         R39
shift   clk_shift   ss                       7.078 ns         7.080 ns         R39
shift   clk_shift   tt                       3.836 ns                          R39
shift   clk_shift   ff                       2.520 ns         2.520 ns         R39
======= =========== ======== =============== ================ ================ =====

The shift insertion delay has no target. It includes the line of
``clkbuf_16`` repeaters at most 200 µm apart that carries ``clk_shift`` to
``u_occ_evt``, and the pads ahead of ``u_occ_core`` that match it. The line
raised the mean shift arrival at ss by 1.62 ns on the tree estimate
(record "R25a: clk_shift on a line of repeaters"). Its skew over all flops
is 0.515 ns at ss on run R39, against a limit of 0.8 ns.

The largest distance of a port register's clock from that mean (port skew)
is given in the next table, with the allowance that the port budgets take
(block specification, section 5.3) and the limit of sign-off. Capture mode reads within 0.008 ns
of the functional figures.

=========== ======= ======== ========== ========== ============ =====
Clock       Mode    Corner   Port skew  Allowance  Sign-off     Run
                                                   limit
=========== ======= ======== ========== ========== ============ =====
clk_core    func    ss       0.166 ns   0.27 ns    0.5 ns       R39
clk_core    func    tt       0.112 ns   0.27 ns    0.5 ns       R39
clk_core    func    ff       0.087 ns   0.27 ns    0.5 ns       R39
clk_evt     func    ss       0.126 ns   0.23 ns    0.5 ns       R39
clk_evt     func    tt       0.075 ns   0.23 ns    0.5 ns       R39
clk_evt     func    ff       0.055 ns   0.23 ns    0.5 ns       R39
clk_shift   shift   ss       0.172 ns   0.80 ns    1.2 ns       R39
clk_shift   shift   tt       0.142 ns   0.80 ns    1.2 ns       R39
clk_shift   shift   ff       0.100 ns   0.80 ns    1.2 ns       R39
=========== ======= ======== ========== ========== ============ =====

Every port skew of run R39 is within the allowance of the port budgets,
for each clock at every corner, and ``clk_core`` at ss, the closest,
reads 0.166 ns against 0.27 ns. R39's port paths meet setup and hold
at sign-off in every mode and corner (section 5.2).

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
       after the later reset ends. Strobes from the fifth ``clk_evt``
       rising edge after ``rst_evt_n`` rises (the sixth where a
       synchronizer resolves late) count from 0, also while ``rst_core_n``
       or ready is still low.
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
4. Apply one ``clk_shift`` cycle for each flop of the longest chain (834 on
   run R39, 33.4 µs at 25 MHz).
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

The capture simulation of run R39 on its routed netlist gave the pulses in
the next table, three captures in each domain.

=========== ======================= ======================== ============ =====
Domain      First rising edge       Second rising edge       High time    Run
            after ``scan_en`` falls after ``scan_en`` falls
=========== ======================= ======================== ============ =====
clk_core    83.3 to 90.4 ns         96.6 to 103.7 ns         6.667 ns     R39
clk_evt     71.9 to 74.8 ns         83.3 to 86.2 ns          5.678 ns     R39
=========== ======================= ======================== ============ =====

Scan chains
-----------

The chains of run R39 are given in the next table, with the pin positions of
its abstract LEF (x in die coordinates). The 32 lockup latches between the
trees of the two controllers add no shift cycle. The scan flush of run R39
shifted random data through every chain without a mismatch.

======= ============ ============== ========= =====
Chain   ``scan_in``  ``scan_out``   Flops     Run
======= ============ ============== ========= =====
0       454.71 µm    439.07 µm      832       R39
1       934.03 µm    761.07 µm      832       R39
2       1,037.07 µm  1,244.07 µm    833       R39
3       1,175.07 µm  1,204.51 µm    831       R39
4       1,222.91 µm  1,243.15 µm    832       R39
5       1,231.19 µm  1,242.23 µm    831       R39
6       1,261.55 µm  1,283.63 µm    832       R39
7       1,293.75 µm  1,296.51 µm    834       R39
8       1,332.39 µm  1,372.87 µm    830       R39
9       1,372.87 µm  1,423.47 µm    832       R39
10      1,419.79 µm  1,463.95 µm    831       R39
11      1,463.03 µm  1,466.71 µm    832       R39
12      1,503.51 µm  1,548.59 µm    832       R39
13      1,542.15 µm  1,715.11 µm    832       R39
14      1,751.91 µm  1,763.87 µm    832       R39
15      1,988.35 µm  2,291.95 µm    831       R39
======= ============ ============== ========= =====

The chains hold 13,309 flops in all (run R39). Their lengths and pin
positions follow the placement.

Ports and pins
==============

Pin edges
---------

The pins stand on the edges given in the next table, on met2 on the north
and south edges and on met3 on the west and east edges. The fixed pins are
placed by the flow's pin script. The pin placer puts every other pin on its
edge from the cell placement. The order of those pins is not fixed, and
the abstract LEF of the hand-off views gives their positions. Positions are pin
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
     - y = 562.02 to 804.10 µm
     - R39
   * - East
     - met3
     - ``out_valid``, ``out_ready``, ``out_data[0]`` to ``out_data[63]``,
       in this order from south to north, 1.36 µm apart
     - none
     - y = 1,089.70 to 1,178.10 µm
     - R39
   * - South
     - met2
     - ``bm_in_valid``, ``bm_in_data[0]`` to ``bm_in_data[95]``, in this
       order from west to east, 1.38 µm apart
     - ``clk_core``, ``rst_core_n``, ``clk_shift``, ``test_mode``,
       ``scan_en``, ``test_capture_sel``, ``scan_in``
     - x = 370.07 to 1,988.35 µm, pass-through at 1,293.29 to 1,425.77 µm
     - R39
   * - North
     - met2
     - ``bm_out_valid``, ``bm_out_data[0]`` to ``bm_out_data[95]``, each at
       the x of its ``bm_in_*`` pin
     - ``reg_*``, ``scan_out``
     - x = 439.07 to 2,716.99 µm, pass-through at 1,293.29 to 1,425.77 µm
     - R39

The pin placer may put other pins of an edge between the pass-through pins.
On run R39 these are ``scan_in[7]`` to ``scan_in[10]`` and ``rst_core_n``
on the south edge and several ``reg_*`` and ``scan_out`` pins on the north
edge. ``reg_wdata[31:21]`` are not read by the block, because its widest
writable field has 21 bits, and on run R39 they stand at the north-east corner
(x = 2,707.79 to 2,716.99 µm).

The clock, reset and test pins of run R39 stand at the positions given in
the next table.

==================== ======= ======= ================== =====
Pin                  Edge    Layer   Position           Run
==================== ======= ======= ================== =====
``clk_evt``          west    met3    y = 599.42 µm      R39
``rst_evt_n``        west    met3    y = 783.70 µm      R39
``clk_core``         south   met2    x = 1,194.39 µm    R39
``test_mode``        south   met2    x = 1,290.07 µm    R39
``rst_core_n``       south   met2    x = 1,381.15 µm    R39
``test_capture_sel`` south   met2    x = 1,211.87 µm    R39
``clk_shift``        south   met2    x = 1,232.11 µm    R39
``scan_en``          south   met2    x = 370.07 µm      R39
==================== ======= ======= ================== =====

The ``clk_evt`` position is set by the pin script, level with the gap
between the SRAM rows of engines 0 and 1. The others are the pin placer's.

Signal routing inside the block uses met1 to met4, and met5 carries only
the supply straps. The abstract LEF of run R39 obstructs every layer from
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
in the same way in capture mode. The worst port paths of run R39 on
sign-off's parasitics are given in the next table. The paths that touch
an SRAM are estimates, and none of these does.

============================= ======= ======== ========== ================================ =====
Check                         Mode    Corner   Slack      Path                             Run
============================= ======= ======== ========== ================================ =====
Setup from an input           capture ss       +1.743 ns  ``out_ready`` to the packer's    R39
                                                          clock gate
Setup to an output            capture ss       +2.793 ns  to ``bm_out_data[33]``           R39
Hold to an output             func    ff       +0.314 ns  to ``bm_out_data[75]``           R39
Hold to an output             shift   ff       +0.260 ns  to ``reg_rdata[22]``             R39
Hold from an input            shift   ff       +0.060 ns  ``scan_in[14]`` to               R39
                                                          ``u_passthrough``
============================= ======= ======== ========== ================================ =====

Every port path of run R39 meets its budget.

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
edges. The straps of run R39 are given in the next table.

========= ========= ============================== ================ =====
Net       Straps    Centres                        Feed points      Run
========= ========= ============================== ================ =====
VPWR      83        y = 32.64 to 2,263.04 µm       166              R39
VGND      83        y = 19.04 to 2,249.44 µm       166              R39
========= ========= ============================== ================ =====

The IR-drop analysis feeds each net at 1 µm inside both ends of every strap
(x = 6.52 µm and x = 2,712.54 µm).

Power and IR drop
-----------------

The power of run R39 on the testbench workload and its static IR drop are
given in the next table. The power of the SRAMs is their Liberty power
plus the 6 mW for each macro that the sign-off configuration adds, about
10.2 mW a macro on run R39. The power and the IR drop are
estimates, because the SRAMs have a typical view only, and the activity
comes from a simulation without cell delays, which leaves out glitch power.

=============================================== ================ =====
Figure                                          Value            Run
=============================================== ================ =====
Total power, workload at tt (estimate)          129.0 mW         R39
SRAMs, eight macros (estimate)                  81.3 mW          R39
Clock network                                   28.9 mW          R39
Sequential cells                                9.4 mW           R39
Combinational cells                             9.4 mW           R39
Leakage, included above                         0.14 mW          R39
Static IR drop on VGND, limit 3% (estimate)     0.307% (5.52 mV) R39
Static IR drop on VPWR, limit 3% (estimate)     0.303% (5.45 mV) R39
=============================================== ================ =====

The worst drop on both ``VGND`` and ``VPWR`` lies at the wire SRAM of
engine 1 at (818.11, 868.53) µm (run R39).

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
parasitics. The views of run R39 were written by ``make handoff`` from
its layout and sign-off extraction, and ``make handoff-check`` loaded each
of them without a failure (4 checks passed, none failed). On the views of
run R37, ``make handoff-check-bad-cases`` showed that each of the four
checks rejects a damaged view (4 passed, none failed).

Open items
==========

Run R39 gives SIGNOFF PASS: every check of ``signoff run`` that applies to
the run passes (29 checks, lock among them; frozen, rebuilt, levels, faults
and record do not apply to it), and the block's own scan flush, four-state
reset check, reset structure check and capture simulation pass.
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
     - 4.510 ns at ss against 3.5 ns within 0.15 ns, 0.698 ns up to the
       controller's output and 3.813 ns below it
     - R39
     - Missed by four attempts (R07, R10, R12, R16a). The segments that
       limit it are given in the block specification, section Latency
       budget.

Every other item of the clock report passes on run R39: ``clk_core`` skew
0.583 ns and ``clk_evt`` skew 0.308 ns against 0.6 ns, shift skew 0.515 ns
against 0.8 ns, ``clk_evt`` insertion 4.050 ns, and the head registers lead
``clk1`` of their SRAM by 0.237 to 0.549 ns at ss and by 0.131 to 0.231 ns
at ff, against 0.1 to 0.6 ns. The miss adds about 1.0 ns of clock latency
(the mean port register arrival of 4.505 ns at ss less the 3.5 ns target)
that the chip must give the neighbours of the ``clk_core`` ports: the port
budgets count from the arrivals of section 2.3, so a neighbour clocked by
those arrivals sees the budgets of section 5.2 as given.
