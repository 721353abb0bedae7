===================================================================
R22: make signoff from an empty build at commit 517635e
===================================================================

Run R22 is the fifth ``make signoff`` from an empty build folder, on a
fresh clone, with 12 threads throughout. It started at commit 2988ffa and
was stopped 7 minutes into its tree stage; the clone was then moved to
commit 517635e, which changes only the ECO stage's script
(``flow/route_eco.tcl``), and ``make signoff`` went on from there. The
stamps of synthesis, floorplan and placement, which hash the content of
their inputs, were unchanged, so those three stages are the first start's
and every later stage ran at 517635e. It is the first full run with the
tree-stage fixes of commit 1122d06 and the SRAM driver sizing of commits
ad25858 and 517635e. Times: synthesis to placement 31 minutes, tree stage
49 minutes, global routing 32, detailed routing 47, ECO stage about 25,
``signoff run`` about 40 and the own checks 9.

Sign-off and own checks
-----------------------

``signoff run`` gave SIGNOFF FAIL. Every check passed its own items except
these (``build/signoff/mg_evb/report.json``)::

  slack        hold/shift/ss_100C_1v60 fail
                                   -0.44116 ns, evt_grid_data[2] to
                                   u_ingest_grid.stage1_hit[2]$_DFF_P_/D;
                                   15 of 27683 endpoints miss
               hold/shift/tt_025C_1v80 fail   -0.32021 ns, 64 endpoints
               hold/shift/ff_n40C_1v95 fail   -0.22357 ns, 42 endpoints
  clocks       pending/tree/* fail nothing fails under the pending row
                                   mg_evb:clocks:tree/*: remove the row
               slew/func/tt_025C_1v80 fail
                                   170.15 ps (at most 150),
                                   u_engine_1/u_grid_write.write_pointer[0]$_DFFE_PN0P_/CLK;
                                   2 of 13322 pins over
               (the same in shift and capture)
  electrical   slew/func/ss_100C_1v60 fail (open under its pending row)
                                   27 pins over; worst
                                   u_engine_2/u_wire_write.u_hit_gate.u_cell_clone_1/CLK
                                   1.128 ns (at most 1)
               (the same in shift and capture)

The own checks of ``make signoff``: scan flush, the four-state reset check
and the capture simulation passed; the clock report failed (4 failures).

=================================== ============================== ===========================
Figure                              R22 (sign-off's parasitics)    R19
=================================== ============================== ===========================
Setup, worst of every mode          +0.879 ns (capture, ss)        +0.973 ns
Hold, worst of every mode           -0.441 ns (shift, ss)          +0.028 ns (ff)
Hold, func and capture              +0.021 ns (ff)                 +0.028 ns
SRAM inputs over 0.2 ns             0 at ss, tt and ff             360 at ss, 14 at tt
Other pins over 1 ns at ss          27, all on two clock nets      0
Clock tree check                    passes                         clk_evt sequencer unbuffered
Clock pin slew at tt                170 ps, 2 pins over 150 ps     367 ps, 4 pins
Port skew, clk_core at ss           0.380 ns (at most 0.5)         0.442 ns
clk_core insertion at ss            4.187 ns                       4.238 ns
clk_evt insertion at ss             3.963 ns (within 4.0 ± 0.15)   4.156 ns
clk_core skew at ss                 0.801 ns                       1.066 ns
clk_evt skew at ss                  0.312 ns                       0.380 ns
Head registers less clk1 at ss      -0.484 to -0.247 ns            -0.454 to -0.261 ns
Shift skew at ss, flops             1.344 ns                       1.066 ns
Power on the workload at tt         125.0 mW                       125.7 mW
Static IR drop                      0.30% (VGND), 0.30% (VPWR)     0.30%
DRC, LVS, router violations         clean, clean, 0                clean, clean, 0
Antenna nets                        0                              0
=================================== ============================== ===========================

Worst path of each mode at its worst corner, as ``signoff`` reports it:

* func, setup at ss, +0.939 ns: ``out_ready`` to
  ``u_packer.u_skid_gate.u_cell_clone_1/GATE``.
* capture, setup at ss, +0.879 ns, the same path (the design's worst setup).
* shift, setup at ss, +7.697 ns: ``u_occ_evt.count[0]`` to itself.
* func hold at ff, +0.021 ns: ``u_engine_1/u_wire_read.g_slot[0].word[23]``
  to ``u_engine_1/u_window.u_wire_lane.load_amplitude[11]``.
* shift hold at ss, -0.441 ns: ``evt_grid_data[2]`` to
  ``u_ingest_grid.stage1_hit[2]`` (below).

Diagnosis
---------

Fixed since R19. The ``clk_evt`` sequencer registers sit behind their
``clkbuf_4`` and the tree check passes (its pending row goes). No balance
cell drives registers far apart, and the worst clock pin at tt fell from
367 to 170 ps. The ECO stage resized 362 SRAM input drivers and the 3
buffers that its repair put ahead of SRAM inputs: no SRAM input is over
0.2 ns at any corner. ``clk_evt`` insertion is within its band (3.963 ns).

Clock nets over 1 ns at ss. The 27 pins lie on two nets. The first is the
leaf net of ``clkbuf_5_3__f_clk_core_domain``: the buffer stands at
(1170, 345) µm, where the tree builder put it, and the tree stage's gate
lift hung 10 clock gates and 15 balance cells 0.6 to 1.35 mm away on its
net (1 gate on R19, with the same placement). Its detailed route was
1,608 µm, 1,008 µm of it on met2 (R19: 1,722 µm, 779 µm on met4), and the
far pins read 1.13 ns at ss (0.66 ns on R19). The global router holds to
the clock layers (met2 to met4, set in the global-route hook) only the
clock nets that reach no clock pin of a register or gate: on R22's global
route, met1 made 17% of the guides of the 1,982 clock nets without such a
pin and 54% of the other 2,356 clock nets'. The second net is ``clk_shift``'s
port buffer net (``clock_delay_2``) to ``clk_shift_repeater``, 870 µm away
by design: antenna repair put 12 diodes on it, and its detailed route was
1,884 µm, 842 µm on met1 (R19: 906 µm, on met3 and met4).

Hold in shift mode. ``signoff`` budgets each input port from the clock
tree, and in shift mode the capture clock of ``u_ingest_grid``'s first
stage comes from ``clk_shift`` through ``clk_shift_repeater`` and
``u_occ_evt``. The repeater's input net took 1.345 ns at ss, so the capture
clock arrived late and 15 inputs missed hold at ss, 64 at tt and 42 at ff.
The ECO stage's timing on the flow constraint file read hold at +0.233 ns
(ss) and +0.022 ns (ff) after its repair, so the flow did not see the miss;
why the flow constraints time these inputs differently was not examined. The same net raises the shift skew from
1.066 to 1.344 ns (latest ``u_fifo_wire.g_entry[7].word[2]`` at 6.220 ns).

Clock pin slew. The two pins over 150 ps at tt are on
``clknet_leaf_242_clk_core_domain``, which also carries the ``clk0`` pin of
``u_engine_0/u_grid_sram.u_macro``; the tree stage hangs each SRAM's
``clk0`` on the nearest leaf without a check of that leaf's wire.

``clk_core`` skew, 0.801 ns: the latest sink is
``u_engine_3/u_grid_sram.u_macro/clk1`` at 4.678 ns, the earliest a head
read slot of ``u_engine_0`` at 3.878 ns. Every head lead is within its
window (0.25 to 0.48 ns at ss), so the heads are the domain's earliest
sinks by design and ``clk1`` with the latest gated units lie 0.8 ns above
them. This is the skew's third attempt's result on a full run (the ECO
stage's ``clk1`` trim); the row stays in the pending list.

SRAM drivers added by the repair (trial R21c)
---------------------------------------------

Trial R21b had left one SRAM input over 0.2 ns, ``din0[16]`` of
``u_engine_1/u_wire_sram.u_macro``, driven by a ``clkbuf_1`` that the ECO
stage's own repair had put 216 µm ahead of it on estimated wires. Commit
517635e gives every buffer or inverter that this repair puts ahead of an
SRAM data or control input the strongest size of its kind as well. Trial
R21c ran the ECO stage of 517635e on R19's routed layout (3 threads), then
fill, GDS and ``make signoff`` (3 threads). The stage resized 362 drivers
before the repair and 1 after it; its extraction read no slew miss, and
``signoff`` found no pin over its limit at any corner: the electrical check
failed only because its pending row had nothing left under it. Setup was
+0.946 ns and hold +0.028 ns; the clock checks failed as on R19, whose tree
the trial kept. R22 then carried the change.

Far clock loads at the tree stage (trial R23a)
----------------------------------------------

Commit 6fe8188 adds a step to the tree stage, after the gate lift and
before the first legalization: every load more than 300 µm from its clock
driver is grouped with others within 200 µm, and each group that holds
more than buffers gets a ``clkbuf_16`` at its centre, so that the long wire
carries one buffer pin, which the global router then keeps on the clock
layers. Trunk lines (repeaters 1.5 mm apart by design) and groups of
branch buffers only are left. Trial R23a ran the tree stage (``make cts``,
3 threads) on R22's placement.

=========================================== ============ ============
Tree stage, placement estimates             R22          R23a
=========================================== ============ ============
Buffers for far clock loads                 --           44
Clock nets with a register, gate or SRAM    14 nets,     2 nets,
clock pin over 300 µm from the driver       106 pins     2 pins
                                            (1,350 µm)   (531 µm,
                                                         SRAM ``clk0``)
Leaf net of ``clkbuf_5_3__f``               25 loads     2 buffers
Balance cells on early units, clk_core      1,624        2,053
Balance cells on early units, clk_evt       32           65
clk_core mean and spread at ss              4.524 ns,    4.600 ns,
                                            0.586 ns     0.656 ns
clk_evt mean and spread at ss               4.424 ns,    4.480 ns,
                                            0.275 ns     0.287 ns
Shift, all flops, mean and spread at ss     5.198 ns,    5.271 ns,
                                            0.512 ns     0.493 ns
=========================================== ============ ============

The tree stage's estimates give every clock wire met3's resistance, so they
read the far loads of R22 as on time, where the routed net on met2 put them
0.5 ns later. The new buffers add a level to those loads, and the balance
padded other units up to them: on the estimates, the clk_core mean rose by
0.08 ns and its spread by 0.07 ns. The two pins left are SRAM ``clk0``
pins, which the tree stage hangs on the nearest leaf after this step.

Global routing of the trial (flow stage ``do-5_1_grt``, 12 threads, 34
minutes) on the R23a tree, against R22's:

=========================================== ============ ============
Global route                                R22          R23a
=========================================== ============ ============
Overflow                                    0            0
Timing gate (flow constraints)              PASS         PASS
Register setup, all setup at ss             +1.719,      +1.848,
                                            -0.094 ns    -0.277 ns
Register hold at ff                         +0.042 ns    +0.050 ns
Guides of ``clknet_5_3`` leaf net, met2     1,301 µm     116 µm
and met3 to met4                            775 µm       1,359 µm
Guides of ``clock_delay_2_net``             995 µm met1  1,253 µm met1
(``clk_shift`` port net), pins              15           15
=========================================== ============ ============

With two buffer pins on it, the net of ``clkbuf_5_3__f`` is held to the
clock layers and runs on met3 and met4. The ``clk_shift`` port net is
unchanged by this step: antenna repair again put its diodes on it and its
guides again run over met1, so the shift hold miss of R22 has no fix yet.
("All setup" counts the paths to output ports, which the flow constraints
time against an ideal budget.)

Next
----

* The ``clk_shift`` port net: repeaters close enough that antenna repair
  leaves it alone, or a rule that keeps it on met3 and met4; then the shift
  hold and the shift skew.
* The ``clk0`` pins: a leaf of their own, or a check of the leaf's wire.
* A ``make signoff`` from an empty build at the last commit.
