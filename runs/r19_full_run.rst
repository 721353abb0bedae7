===================================================================
R19: make signoff from an empty build at commit e0b893e
===================================================================

Run R19 is the fourth ``make signoff`` from an empty build folder, on a
fresh clone at one commit (e0b893e), with 12 threads throughout. It is the
first full run with the event-stream pins in the middle row gap, the SRAM
data and control inputs held to 0.2 ns at ss, the ECO stage's extraction
on the kit's RC rules and its ``clk1`` trim. Run R18, at commit b355573
with the same flow files, was in the second pass of detailed routing when
its session ended and was lost with it; R19 repeated it from an empty
build. Trials that followed from R19's results are recorded below it.

Sign-off and own checks
-----------------------

``signoff run`` gave SIGNOFF FAIL. Every check passed its own items except
these (``build/signoff/mg_evb/report.json``)::

  antenna      pending/nets fail   nothing fails under the pending row
                                   mg_evb:antenna:nets: remove the row
  clocks       tree/func fail      clk_evt: drives 9 registers with no tree between
               slew/func/tt_025C_1v80 fail
                                   367.18 ps (at most 150),
                                   u_engine_2/u_window.u_grid_lane.load_amplitude[3]$_DFF_P_/CLK;
                                   4 of 13322 pins over
               (the same in shift and capture)
  electrical   slew/func/ss_100C_1v60 fail
                                   360 pins over; worst
                                   u_engine_1/u_grid_sram.u_macro/addr0[0] 0.4549 ns (at most 0.2)
               slew/func/tt_025C_1v80 fail
                                   14 pins over; worst the same pin at 0.2753 ns
               (the same in shift and capture)

The own checks of ``make signoff``: scan flush, the four-state reset check
and the capture simulation passed; the clock report failed (5 failures).

=================================== ============================== ===========================
Figure                              R19 (sign-off's parasitics)    R14/R15 (record of R14, R16)
=================================== ============================== ===========================
Setup, worst of every mode          +0.973 ns (capture, ss)        +1.469 ns
Hold, worst of every mode           +0.028 ns (func, ff)           +0.027 ns
Antenna nets                        0                              5
Output pins over 1 ns at ss         0                              2 (out_data[38], [41])
SRAM inputs over 0.2 ns             360 at ss, 14 at tt            403 at ss (R15)
Clock pin slew at tt                367 ps, 4 pins over 150 ps     134 ps
Port skew, clk_core at ss           0.442 ns (at most 0.5)         0.306 ns
clk_core insertion at ss            4.238 ns                       4.275 ns
clk_evt insertion at ss             4.156 ns                       4.201 ns
clk_core skew at ss                 1.066 ns                       0.854 ns
Head registers less clk1 at ss      -0.454 to -0.261 ns            -0.519 to -0.228 ns
Shift skew at ss, flops             1.066 ns                       0.788 ns
Power on the workload at tt         125.7 mW                       126.0 mW
Static IR drop                      0.30%                          0.30%
DRC, LVS, router violations         clean, clean, 0                clean, clean, 0
=================================== ============================== ===========================

Worst path of each mode at its worst corner, as ``signoff`` reports it:

* func, setup at ss, +1.033 ns: ``out_ready`` to
  ``u_packer.u_skid_gate.u_cell_clone_1/GATE``.
* capture, setup at ss, +0.973 ns (the design's worst setup).
* shift, setup at ss, +7.612 ns: ``u_occ_evt.count[0]`` to itself.
* hold at ff in func and shift, +0.028 ns:
  ``u_engine_1/u_cluster.u_wire_tree.g_level[2].second_data[0][3]`` to
  ``g_level[1]`` of the same tree.

Diagnosis
---------

Antennas. The SRAM inputs now have a driver beside the macro, and the ECO
stage's rounds left no net. The pending row goes.

Output transition. The event-stream pins in the middle row gap let the
placer's repair buffer the output wires: no output pin is over 1 ns. The
ECO stage still put its 75 output repeaters in, since its rule reads the
distance from driver to pin, not the transition.

``clk_evt`` tree. Since commit 9ad62c0 the ``clk_evt`` port drives
``u_occ_evt``'s multiplexer without a port buffer, since the controller
stands beside the pin. The port then also drove the controller's sequencer
registers directly, and ``signoff`` wants a tree cell between a clock port
and its registers.

Clock slew and the ``clk_core`` skew. One delay unit of the tree stage held
two registers on one leaf net 450 µm apart
(``u_engine_3/u_window.u_grid_lane.load_channel[1]`` and
``u_engine_2/u_window.u_grid_lane.load_amplitude[3]``). The balance put one
``clkbuf_8`` at their centre, which stood by the first after legalization;
its 450 µm wire to the second took 13 antenna diodes and reached the far
clock pin at 367 ps at tt and 5.035 ns at ss, 0.8 ns after the domain's
mean. That one register sets the skew of 1.066 ns in ``func`` and in
``shift``. Without it the latest sink is a gated lane of engine 3's window
near 4.75 ns, as on R15.

SRAM inputs. The ECO stage's repair inserted 360 buffers for 361 slew
misses, and 360 remained after routing. The pins are driven from a few tens
of microns by the weakest clock buffers that the repair had used at global
routing (``addr0[0]`` of engine 1's grid SRAM from a ``clkbuf_1`` 35 µm
away): the repair judged them on estimated wires.

Insertion. ``clk_evt`` reads 4.156 ns, 0.006 ns over its band, after the
port buffer was removed (4.201 ns on R15). ``clk_core`` reads 4.238 ns
(missed by four attempts).

Unit balance on extracted delays (third attempt on the clk_core skew)
---------------------------------------------------------------------

The first two attempts on the ``clk_core`` skew were the tree stage's
``clk1`` fit (0.760 ns on the flow's extraction of R14, 0.854 ns on
sign-off's parasitics of R15) and the ECO stage's ``clk1`` trim on
extracted delays (R19: every head lead within 0.26 to 0.45 ns at ss, but
the skew set by the far registers above). The third added a balance of whole units to the
ECO stage, on the extracted delays of the routed layout. It was developed
on R15's layout with the flow's extraction at the kit's maximum rules, and
judged by the spread of the ``clk_core`` sinks at ss, ``clk1`` included:

=========================================== ============ ======== ============
Version (R15 layout)                        Spread       Mean     Worst clock
                                                                  pin slew, ss
=========================================== ============ ======== ============
No balance (trim of ``clk1`` only)          0.854 ns     4.273 ns 0.217 ns
Balance cells, dummy loads and the buffers  0.478 ns     4.263 ns 0.250 ns
below late gates removed (commit 3630bd1)
As above, gate lifted above its leaf        0.611 ns     4.258 ns 0.217 ns
buffer, slew held to 0.215 ns (5691acc)
Cell sizes only, new cells below gates      0.646 ns     4.374 ns 0.217 ns
and leaf buffers (826ca8f)
=========================================== ============ ======== ============

The second and third rows are not valid: a net whose pins change loses its
extracted parasitics for the placement estimate, and on the leaf net of the
lifted gate that estimate read the registers 1.0 ns early. The last
version changes only cells; it left the engine 0 wire read slots (head
units, which take no new cell) earliest at 4.10 ns and the six gated lanes
of engine 3's window, which have no balance cell to shrink, latest at
4.75 ns.

Run R20 was started from an empty build twice, at 3630bd1 and at
5691acc, and stopped in placement and in its tree stage, once the slew of
the second row and the estimate error of the third were found. The last version was then
tried on R19's routed layout (trial R20t: R19's build copied after detailed
routing, ECO stage, fill, GDS and ``make signoff`` at commit 826ca8f, 8
threads). The balance raised 843 units: the latest unit of R19's tree is
the far register above, which has balance cells but did not come down
enough, so nearly every other unit was padded up to it. The ECO stage's
extraction after the edits read::

  before  slow setup -0.322 hold  0.259  fast setup 4.394 hold  0.013  slew misses 358
  after   slow setup -0.612 hold -0.184  fast setup 4.378 hold -0.120  slew misses 360

Hold was repaired ahead of routing on estimated clock arrivals, and the
rerouted clock nets moved the arrivals again. ``signoff`` on the result
gave SIGNOFF FAIL with hold at -0.184 ns at ss (19 of 27,602 endpoints,
worst ``u_engine_1/u_cluster.u_event_fifo.g_entry[3].data[12]`` to
``u_regport.command_data[20]`` in shift) and the clock report read:

=================================== ============ ============
Figure at ss, sign-off's parasitics R19          R20t
=================================== ============ ============
clk_core skew                       1.066 ns     0.727 ns
clk_core insertion                  4.238 ns     4.467 ns
Setup, worst                        +0.973 ns    +0.751 ns
Hold, worst                         +0.028 ns    -0.184 ns
=================================== ============ ============

The unit balance is withdrawn (commit 1122d06): it needs a second round of
extraction and hold repair after its edits, and its gain is capped by units
without a balance cell. The ``clk_core`` skew stays open after three
attempts, with the far register of R19 as its cause on the current
layout.

Fixes in the tree stage, judged at the tree (trial R21a)
---------------------------------------------------------

Commit 1122d06 delays the registers of one unit in groups within 100 µm of
each other, each group with its own cells, and gives ``u_occ_evt``'s
sequencer registers a ``clkbuf_4`` where the port drives the controller's
multiplexer directly. Trial R21a ran the tree stage on R19's placement
(``make cts``, 8 threads), and the clock report read the result on
placement estimates in ``func`` at ss:

=========================================== ============ ============
Tree stage, placement estimates, func, ss   R19          R21a
=========================================== ============ ============
Balance cells on early units, clk_core      1,893        1,624
Balance cells driving a register over       1 (464 µm)   0
100 µm away (not counting the ``clk1``
taps and the ``clk_shift`` port buffer)
clk_evt port loads                          multiplexer, multiplexer,
                                            9 registers, ``clkbuf_4``
                                            gate, dummy
clk_evt insertion (at the controller)       4.060 ns     3.927 ns
                                            (0.480)      (0.347)
clk_core insertion                          4.271 ns     4.229 ns
clk_core skew                               0.590 ns     0.586 ns
clk_evt skew                                0.275 ns     0.275 ns
=========================================== ============ ============

With the registers off the port net, the port reaches the controller's
multiplexer 0.13 ns sooner. R19's routed ``clk_evt`` insertion read
0.096 ns over its tree estimate, which would put R21a's near 4.02 ns; a
full run has to show it.

SRAM input drivers in the ECO stage (trial R21b)
------------------------------------------------

The ECO stage now gives every buffer or inverter that drives an SRAM data
or control input at over 0.17 ns at ss the strongest size of its kind
(``buf_8``, ``inv_8``) before its repair. Trial R21b ran the ECO stage on
R19's routed layout (6 threads), then fill, GDS and ``make signoff`` (8
threads) at the same flow files otherwise. The stage resized 362 drivers
and found one pin over 0.17 ns behind a cell that is no buffer; its repair
then added 77 cells, against 436 on R19.

=================================== ============ ============
Sign-off figure                     R19          R21b
=================================== ============ ============
SRAM inputs over 0.2 ns at ss       360          1 (0.279 ns)
SRAM inputs over 0.2 ns at tt       14           0
Setup, worst                        +0.973 ns    +0.945 ns
Hold, worst                         +0.028 ns    +0.028 ns
DRC, router violations              clean, 0     clean, 0
=================================== ============ ============

The pin left is ``u_engine_1/u_wire_sram.u_macro/din0[16]``. The clock
checks failed as on R19, since the trial kept R19's tree.

Next
----

* A ``make signoff`` from an empty build at the last commit, which carries
  the two tree-stage fixes and the SRAM driver sizing, none of which a full
  run has confirmed.
* ``clk_evt`` insertion: 0.006 ns over on R19; the ECO stage's insertion
  trim only adds delay, and there is no cell ahead of ``u_occ_evt`` left to
  shrink.
* ``clk_core`` skew without the far register: the gated lanes of engine 3's
  window, 0.5 mm from their leaf buffer, are the latest units on R15 and
  R19. Gates that far from their leaf buffer need a leaf of their own at
  the tree stage.
* The ECO stage's output repeaters: no output pin misses its transition
  now, so the rule by distance can go once a full run shows the outputs
  within 1 ns without them.
