===================================================================
R26e: clock balance in two ECO rounds on R26's layout
===================================================================

Trial R26e runs a new ECO stage on R26's routed layout
(``5_2_route_pre_eco.odb`` of run R26, 10 threads), then fill, GDS,
``signoff run`` (12 threads) and the clock report on sign-off's parasitics.
It is a trial, not a run from an empty build. The ECO code is that of
commit cde2c78 on a side branch; main has it as commit 2b56589, where the only
other change is the removal of a branch that adds cells in the second
round, which the trial never took.

Why
---

On R26 one clock net failed the 1 ns transition limit, and the clock
report failed on four targets (record "R26: make signoff from an empty
build at commit 4addfc1"). Both come from long clock wires that routing
took over met1 and met2 and round the macros, which the tree stage, which
balances on straight met3 estimates, cannot see. Trial R25t had balanced
on extracted delays in one ECO round and failed on hold once routed,
because cells that the round added were timed without wires in the
session.

What the stage does
-------------------

The ECO stage now runs in two rounds, each routed in detail and extracted
before the next.

* First round, in a session of its own, on the extraction of the routed
  layout. Late sinks are made earlier where balance cells stand above
  them, by stepping the nearest such cell to a faster master (sizes keep
  their wires and extracted parasitics). Every unit that then starts more
  than a window (0.5 ns for ``clk_core``, 0.45 ns for ``clk_evt``) before
  the latest sink gets delay cells ahead of its own pins, chosen in one
  pass from the extracted arrivals, as the tree stage pads units. Each
  clock load over 0.8 ns of slew at ss gets a ``clkbuf_16`` halfway along
  the path from its driver, off the macros. ``clk_evt`` loses insertion
  cells between ``u_occ_evt`` and its trunk for the estimated rise of its
  mean (about 0.2 ns each).
* Second round, on the extraction of the first: the late-sink step and a
  balance by sizes alone, the ``clk1`` trim, the insertion and shift trims,
  and the existing repairs.

The stage's lines on R26's layout::

  before    slow setup  -0.143 hold  -0.277  fast setup   4.432 hold  -0.192  slew misses 356
  late clk_core ceiling 4.786 ns  steps 2  skew ss 0.973 -> 0.799 ns
  balance clk_core latest 4.766 ns  units 156  cells 157  mean rise about 0.022 ns
  balance clk_evt  latest 4.974 ns  units 108  cells 191  mean rise about 0.392 ns
  repeater clock_delay_4937 on clk_evt_trunk_0_branch_5_net, 1 loads, 290 um from the driver
  insertion clk_evt  cells after u_occ_evt 5, removed 2 for a rise of about 0.392 ns
  new cells 349, nets rerouted 546
  units     slow setup  -0.307 hold   0.155  fast setup   4.374 hold  -0.037  slew misses 354
  late clk_evt  ceiling 4.179 ns  steps 0  skew ss 0.278 -> 0.278 ns
  units clk_core early 321  steps 551  skew ss 0.799 -> 0.759 ns  still early 22
  shift pads 12  skew ss 0.759 -> 0.759 ns
  new cells 111, nets rerouted 1551
  after     slow setup  -0.343 hold   0.158  fast setup   4.403 hold   0.014  slew misses 0

(The flow's setup figure counts the output ports against an ideal budget;
``signoff`` reads them against the built tree.)

Results
-------

``signoff run`` on the result passed every check::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        60 of 60 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed, 1514 s
  PASS  record       19 of 19 items passed
  SIGNOFF PASS mg_evb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The trial's clone had no locked copy beside it, so the lock check did not
apply, and its pending list held only the clock report's row. This is a
trial on R26's routed layout, not a run from an empty build, so it signs
nothing off. The clock report on sign-off's parasitics failed on 3 items
(``clk_core`` skew in func and capture at ss, and ``clk_core``
insertion).

=================================== ============================== ==============================
Figure (sign-off's parasitics)      R26                            R26e
=================================== ============================== ==============================
Setup, worst of every mode          +0.802 ns (capture, ss)        +0.793 ns (capture, ss)
Hold, worst of every mode           +0.016 ns (ff)                 +0.014 ns (ff, every mode)
Pins over a transition limit        2 at ss (one clock net)        0
Clock pin slew at tt                139.7 ps                       139.1 ps
Port skew at ss                     0.367 ns                       0.305 ns
Cells on the routed layout          78,583                         78,954
Power on the workload at tt         127.3 mW                       128.9 mW
clk_core insertion at ss            4.259 ns                       4.343 ns
clk_evt insertion at ss             4.182 ns                       4.032 ns (within 4.0 ± 0.15)
clk_core skew at ss                 0.977 ns                       0.740 ns
clk_evt skew at ss                  1.055 ns                       0.267 ns
Shift skew at ss, flops             1.055 ns                       0.740 ns
Head registers less clk1 at ss      -0.516 to -0.264 ns            -0.564 to -0.260 ns
Head registers less clk1 at ff      -0.209 to -0.127 ns            -0.211 to -0.127 ns
=================================== ============================== ==============================

``clk_evt`` skew, shift skew and ``clk_evt`` insertion now meet their
targets, and the transition miss is gone. ``clk_core`` skew fails at
0.740 ns: the earliest sinks are head registers (``u_engine_2/u_wire_read``
slot 2 at 4.012 ns), which both the tree stage and the first round aim
0.2 ns below the window, and the latest is
``u_engine_3/u_window.u_grid_lane.g_entry[2]`` at 4.752 ns, with no
balance cell above it. The padding took the ``clk_core`` mean from 4.259
to 4.343 ns, further from its listed insertion target.

R26h: head registers aimed at the window
----------------------------------------

Trial R26h ran the same ECO stage on R26's layout again (5 threads), with
one change: the first round pads the head registers' units into the
window like every other unit, where the tree stage and R26e aimed them
0.2 ns lower, and ``clk1`` follows them in the second round's ``clk1``
trim. Main has it as commit ec438a6. Fill, GDS, ``signoff run`` (12
threads) and the clock report followed, as on R26e. ``signoff run`` gave
SIGNOFF PASS (29 passed; lock, frozen, rebuilt, levels and faults not
applicable), with setup +0.721 ns (capture, ss) and hold +0.018 ns
(capture, ff). The clock report on sign-off's parasitics gave the figures
of the ECO stage's own extraction (kit's maximum and minimum rules) in the
next table, to 2 ps.

=================================== ============================== ==============================
Figure                              R26e                           R26h
=================================== ============================== ==============================
Sign-off                            SIGNOFF PASS                   SIGNOFF PASS
Setup, worst of every mode          +0.793 ns (capture, ss)        +0.721 ns (capture, ss)
Hold, worst of every mode           +0.014 ns (ff)                 +0.018 ns (ff)
Flow setup, hold at ss              -0.343 ns, +0.158 ns           -0.342 ns, +0.121 ns
Slew and capacitance misses         0, 0                           0, 0
clk_core skew at ss                 0.740 ns                       0.626 ns
clk_evt skew at ss                  0.267 ns                       0.266 ns
Shift skew at ss, flops             0.740 ns                       0.626 ns
clk_core insertion at ss            4.343 ns                       4.348 ns
clk_evt insertion at ss             4.032 ns                       4.033 ns
Head registers less clk1 at ss      -0.564 to -0.260 ns            -0.474 to -0.258 ns
Head registers less clk1 at ff      -0.211 to -0.127 ns            -0.205 to -0.119 ns
=================================== ============================== ==============================

``clk_core`` skew still misses 0.6 ns, by 0.026 ns. The earliest sinks are
now ordinary registers (``u_engine_1/u_wire_read.land_select[2]`` at
4.139 ns), 288 sinks lie within 0.1 ns of the earliest and 65 within
0.1 ns of the latest, ``u_engine_3/u_window.u_grid_lane.g_entry[2]`` at
4.764 ns, which has no balance cell above it. The first round aimed at a
0.5 ns window and read 0.624 ns on its own routed extraction; the second
round's sizes and routing left it at 0.626 ns.

R26i: units aimed inside the window
-----------------------------------

Trial R26i ran the ECO stage of commit 8a92da7 on R26's layout (4
threads), then fill, GDS, ``signoff run`` (4 threads) and the clock report
on sign-off's parasitics, as on R26h.

Diagnosis. On R26h the earliest unit, the leaf buffer
``clkbuf_leaf_13_clk_core_domain`` of ``u_engine_1/u_wire_read`` behind a
``clkdlybuf4s50_1``, arrived at 4.137 ns at ss, 0.627 ns before the latest
sink. The first round pads a unit when it starts more than the window
(0.5 ns) before the latest sink, and its smallest pad, a ``clkbuf_2`` of
about 0.22 ns, rounds a unit to within 0.11 ns of its aim, so a unit could
end up to 0.11 ns under the window, past the domain's 0.6 ns. The second
round only resizes and left this unit there; its delay cell was already
at the slowest master. Which bound stopped its leaf buffer was not read.

Fix (commit 8a92da7). ``clk_core`` units aim 0.1 ns inside the window:
a unit that starts more than 0.5 ns before the latest sink is padded
towards 0.4 ns before it. The first round then padded 564 units with 572
cells (R26h: 174 units, 175 cells), for an estimated rise of the domain's
mean of 0.111 ns (R26h: 0.032 ns). Its own extraction read 0.562 ns of
``clk_core`` skew (R26h: 0.624 ns).

``signoff run`` failed only one item: with the transition row still in the
trial clone's pending list and no transition miss left, sign-off asks for
the row to be removed (``fail pending/slew/*: nothing fails under the
pending row mg_evb:electrical:slew/*: remove the row``). Every other check
passed, with setup +0.718 ns and hold +0.016 ns. Main removes the row in
commit 20d2f94. The clock report on sign-off's parasitics failed 3 items::

  clk_core    11244    4.209    4.373    4.766    0.556    0.600
  clk_evt      2046    3.886    4.030    4.171    0.286    0.600
  all_flops   13274    6.866    7.030    7.422    0.556    0.800   (shift, ss)
  FAIL: clk_core insertion 4.373 ns, target 3.500 +- 0.150 ns
  FAIL: u_engine_2/u_grid_sram.u_macro: head registers lead clk1 by -0.155 to -0.095 ns, outside -0.6 to -0.1 ns
  FAIL: u_engine_3/u_wire_sram.u_macro: head registers lead clk1 by -0.123 to -0.068 ns, outside -0.6 to -0.1 ns

Every skew now meets its limit. The first round moved the head registers
with their units, and the second round's ``clk1`` trim, which only chose
among clock buffer sizes for the pads ahead of ``clk1``, could not delay
``clk1`` as far: its cost stayed at 0.715 for ``u_engine_3/u_wire_sram``
and 0.240 for ``u_engine_2/u_grid_sram`` (ff lead -0.069 and -0.106 ns on
the stage's own extraction). The mean of ``clk_core`` rose from 4.348 to
4.373 ns.

R26j: ``clk1`` pads may take a delay cell
-----------------------------------------

Fix (commit 6f0b8ea). In the ``clk1`` trim the pads ahead of the one that
drives ``clk1`` may also take ``clkdlybuf4s15_1``, ``clkdlybuf4s18_1`` or
``clkdlybuf4s25_1``; the pad that drives the pin keeps a clock buffer. The
pads' nets are short and beside the macro. Trial R26j ran the second round
alone on R26i's first-round layout (``5_2_route_units.odb`` and its
extraction, 4 threads), then fill, GDS and ``signoff run`` (4 threads).
The trim's lines::

  clk1 u_engine_0/u_grid_sram.u_macro   pads 4  cost 0.824 -> 0.038  lead ss -0.372..-0.305 ff -0.154..-0.132
  clk1 u_engine_0/u_wire_sram.u_macro   pads 5  cost 0.293 -> 0.069  lead ss -0.430..-0.308 ff -0.177..-0.132
  clk1 u_engine_1/u_grid_sram.u_macro   pads 4  cost 0.919 -> 0.022  lead ss -0.348..-0.296 ff -0.161..-0.133
  clk1 u_engine_1/u_wire_sram.u_macro   pads 4  cost 0.290 -> 0.101  lead ss -0.464..-0.337 ff -0.179..-0.136
  clk1 u_engine_2/u_grid_sram.u_macro   pads 3  cost 0.865 -> 0.065  lead ss -0.441..-0.289 ff -0.190..-0.132
  clk1 u_engine_2/u_wire_sram.u_macro   pads 5  cost 0.390 -> 0.048  lead ss -0.406..-0.290 ff -0.172..-0.132
  clk1 u_engine_3/u_grid_sram.u_macro   pads 4  cost 0.031 -> 0.031  lead ss -0.385..-0.278 ff -0.175..-0.133
  clk1 u_engine_3/u_wire_sram.u_macro   pads 4  cost 1.293 -> 0.097  lead ss -0.472..-0.322 ff -0.191..-0.136

``signoff run`` failed only the same pending-row item as on R26i (the
trial clone, at commit 6f0b8ea, still had the transition row); every
other check passed. The clock report on sign-off's parasitics failed only
``clk_core`` insertion::

  clk_core    11244    4.209    4.373    4.769    0.560    0.600
  clk_evt      2046    3.885    4.030    4.171    0.286    0.600
  all_flops   13274    6.866    7.031    7.426    0.560    0.800   (shift, ss)
  FAIL: clk_core insertion 4.373 ns, target 3.500 +- 0.150 ns
  clock_report: 1 failures

=================================== ==================== ==================== ====================
Figure (sign-off's parasitics)      R26h                 R26i                 R26j
=================================== ==================== ==================== ====================
Sign-off, apart from the stale      SIGNOFF PASS         every check passed   every check passed
transition row
Setup, worst of every mode          +0.721 ns            +0.718 ns            +0.753 ns
Hold, worst of every mode           +0.018 ns            +0.016 ns            +0.014 ns
Cells on the routed layout          --                   79,362               79,357
Power on the workload at tt         --                   129.7 mW             129.7 mW
clk_core skew at ss                 0.626 ns             0.556 ns             0.560 ns
clk_evt skew at ss                  0.266 ns             0.286 ns             0.286 ns
Shift skew at ss, flops             0.626 ns             0.556 ns             0.560 ns
clk_core insertion at ss            4.348 ns             4.373 ns             4.373 ns
clk_evt insertion at ss             4.033 ns             4.030 ns             4.030 ns
Head registers less clk1 at ss      -0.474 to -0.258 ns  -0.420 to -0.121 ns  -0.461 to -0.277 ns
Head registers less clk1 at ff      -0.205 to -0.119 ns  -0.189 to -0.068 ns  -0.195 to -0.130 ns
Clock report failures               2                    3                    1 (insertion)
=================================== ==================== ==================== ====================

On R26's layout the ECO stage of commit 6f0b8ea leaves only the
``clk_core`` insertion delay of the clock report open, the target that is
listed after four attempts; the padding that meets the skews raised the
domain's mean from 4.348 to 4.373 ns. R26i and R26j are trials on R26's
layout, not runs from an empty build.

Next
----

* A ``make signoff`` from an empty build at a commit with the ECO stage of
  6f0b8ea and without the transition row.
* ``clk_core`` insertion delay stays listed (four attempts; specification,
  section Latency budget).
