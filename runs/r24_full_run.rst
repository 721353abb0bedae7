===================================================================
R24: make signoff from an empty build at commit 44b4430
===================================================================

Run R24 is a ``make signoff`` from an empty build folder on a fresh clone at
commit 44b4430, with 14 threads throughout, started once and not
continued across commits. It is the first full run with the tree-stage
changes of commits 785621b and c191ef9 (a ``clkbuf_16`` beside each
controller's shift input when its wire is long, a ``clkbuf_16`` for each
far SRAM ``clk0``, a diode beside each clock input more than 250 µm from
its driver), the ECO stage's shift pad trim and the far clock load buffers
of commit 6fe8188. Times: synthesis to placement 31 minutes, tree stage 50,
global routing 30, detailed routing 38, ECO stage 35, fill and GDS 4,
``signoff run`` 43 and the own checks 7.

Sign-off and own checks
-----------------------

``signoff run`` gave SIGNOFF FAIL on three checks, each only because a
pending row had nothing left under it::

  FAIL  electrical   28 of 29 items passed, 525 s
          fail pending/*: nothing fails under the pending row mg_evb:electrical:*: remove the row
  FAIL  slack        60 of 61 items passed, 536 s
          fail pending/hold/shift/*: nothing fails under the pending row mg_evb:slack:hold/shift/*: remove the row
  FAIL  clocks       21 of 22 items passed, 854 s
          fail pending/slew/*: nothing fails under the pending row mg_evb:clocks:slew/*: remove the row
  SIGNOFF FAIL mg_evb (not signed off): 26 passed; failed: slack, clocks, electrical

Every other item of every check passed. The three rows are removed from
the pending list after this run. Of the own checks, scan flush, the
four-state reset check and the capture simulation passed, and the clock
report failed on 6 items (below).

=================================== ============================== ===========================
Figure                              R24 (sign-off's parasitics)    R22
=================================== ============================== ===========================
Setup, worst of every mode          +0.931 ns (capture, ss)        +0.879 ns
Hold, worst of every mode           +0.019 ns (shift, ff)          -0.441 ns (shift, ss)
Hold, func and capture              +0.025 ns (ff)                 +0.021 ns
Pins over their transition limit    0 at ss, tt and ff             27 clock pins at ss
Clock pin slew at tt                141.7 ps, 0 over 150 ps        170 ps, 2 pins over
Port skew, clk_core at ss           0.490 ns (at most 0.5)         0.380 ns
Port skew, clk_shift at ss          0.489 ns (at most 1.2)         0.852 ns
clk_core insertion at ss            4.308 ns                       4.187 ns
clk_evt insertion at ss             4.145 ns (within 4.0 ± 0.15)   3.963 ns
clk_core skew at ss                 1.128 ns                       0.801 ns
clk_evt skew at ss                  0.804 ns                       0.312 ns
Head registers less clk1 at ss      -0.524 to -0.254 ns (ECO)      -0.484 to -0.247 ns
Shift skew at ss, flops             0.860 ns                       1.344 ns
Power on the workload at tt         127.4 mW                       125.0 mW
Static IR drop                      0.305% (VGND), 0.300% (VPWR)   0.30%
DRC, LVS, router violations         clean, clean, 0                clean, clean, 0
Antenna nets, overflow              0, 0                           0, 0
Cells on the routed layout          78,309                         77,606
=================================== ============================== ===========================

The head lead figures of R24 are the ECO stage's, on the flow's
extraction. The gate-level bench on the final netlist (``signoff``'s
gatesim, 40 runs, all passing) printed ``stall_cycles 0``,
``dropped_hits 0`` and ``hits_per_kcycle 1980``.

Worst path of each mode at its worst corner, as ``signoff`` reports it:

* func, setup at ss, +0.990 ns: ``out_ready`` to
  ``u_packer.u_skid_gate.u_cell/GATE``.
* capture, setup at ss, +0.931 ns, the same path.
* shift, setup at ss, +7.693 ns: ``u_occ_evt.count[0]`` to itself.
* func and capture hold at ff, +0.025 ns: ``u_ingest_grid.write_data[8]``
  to ``u_fifo_grid.g_entry[7].word[8]``.
* shift hold at ff, +0.019 ns: ``u_fifo_wire.g_entry[1].word[26]`` to
  ``u_router.u_wire.engine_hit[26]``.

Diagnosis
---------

Closed since R22. The shift hold at the ``evt_grid_data`` inputs passes:
the port buffer net of ``clk_shift`` took a direct route this time (guides
of 606 µm on met4, 349 µm on met3, 119 µm on met1, with 11 router
diodes), and the ECO stage's shift trim took the shift skew from 1.133 to
0.865 ns on the flow's extraction, which brought the ``clk_shift`` port
skew from 0.852 to 0.489 ns. That route is luck, not design: trial R24a,
with the same tree stage on R22's placement, routed the same net round
the engine 0 wire SRAM on 1,004 µm of met1. Trial R25a puts that net on
a line of repeaters 200 µm apart (commit a5e24b5, after this run). No
clock pin is over 1 ns and none over 150 ps at tt: the far clock loads
have their own buffers and no SRAM ``clk0`` hangs on a register leaf.

Clock report. Six items failed::

  clk_core    11244    4.016    4.308    5.144    1.128    0.600
             latest   u_engine_0/u_wire_sram.u_macro/clk0
  clk_evt      2046    3.925    4.145    4.729    0.804    0.600
             latest   u_fifo_grid.g_entry[7].word[6]$_DFF_P_/CLK
  FAIL: clk_core insertion 4.308 ns, target 3.500 +- 0.150 ns
  all_flops   13274    5.451    5.740    6.311    0.860    0.800

* ``clk_core`` skew (func and capture at ss): the latest sink is the
  ``clk0`` of ``u_engine_0/u_wire_sram``, 0.45 ns after the latest
  ``clk1``. It is driven by the ``clkbuf_16`` that commit c191ef9 puts
  beside its far leaf buffer, over 505 µm of wire.
* ``clk_evt`` skew (func and capture at ss): the latest registers, the
  entry 7 word registers of ``u_fifo_grid``, hang below
  ``clk_evt_trunk_0_net``, whose 718 µm took 16 diodes from global
  routing's antenna repair (none on R22).
* ``clk_core`` insertion: 4.308 ns, missed by four attempts and listed.
* Shift skew: 0.860 ns against 0.8 ns, down from 1.344 ns.

Hand-off views
--------------

``make handoff`` then wrote the views of R24's layout at the same commit (2
minutes), and ``make handoff-check`` read each of them (4 minutes): the
abstract LEF with the ss, tt and ff models in OpenROAD, where a top routed
to 503 of 503 pins with no violation; the GDS in KLayout, with 505 of 505
LEF pins under a GDS pin shape and label; both netlists in OpenSTA, the
plain one with each corner's SPEF and the three modes' constraints
(capture at ss: setup +0.930 ns, hold +0.257 ns). The slow model against
the block's own timing at ss::

  Clock    Pins           Arc             Bits     Model     Block    Largest at                     Tolerance
  clk_core out_data       clock-to-output   64     7.436     7.436    -0.0082 out_data[46] fall          0.030 pass
  clk_evt  evt_wire_data  setup             48    -0.838    -0.838    +0.0000 evt_wire_data[37] rise     0.001 pass
  clk_core bm_in_data     setup             96    -1.138    -1.138    -0.0000 bm_in_data[29] rise        0.001 pass
  clk_core bm_out_data    clock-to-output   96     8.068     8.073    -0.0085 bm_out_data[12] fall       0.030 pass

The bad cases of these checks were run on R22's views, not on R24's.

What would come next: the ``clk0`` buffers timed into the balance (or
placed beside the macro pin so that the leaf buffer drives the wire, as
before, with the leaf kept short), a diode or a repeater on the
``clk_evt`` trunk net so that the router leaves it alone, and a full run
with the ``clk_shift`` repeater line of trial R25a.
