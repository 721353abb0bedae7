===================================================================
R30: make signoff from an empty build at commit 8d33e33
===================================================================

Run R30 is a ``make signoff`` from an empty build folder on a fresh clone at
commit 8d33e33, with 11 threads throughout, started once. It is the first
full run with the two-round clock balance of the ECO stage (commits
2b56589, ec438a6, 8a92da7 and 6f0b8ea). It gave SIGNOFF PASS, and of the
own checks it failed only the clock report, on ``clk_core`` insertion delay,
which is listed after four attempts. It took about 270 minutes, with a
four-thread trial (R29t, below) beside it for most of that time:

* synthesis and floorplan: 2 minutes
* placement: 21
* tree stage: 36
* global routing: 29
* detailed routing: 41
* ECO stage, two rounds: 94
* fill, final report and GDS: 6
* ``signoff run``: 41
* own checks: 10

Run R29 and trial R29t
----------------------

Run R29 was a ``make signoff`` from an empty build at commit 20d2f94 (11
threads). It stopped in the ECO stage's first round when the working
session ended, and it is not a result. The flow of 8d33e33 differs from
20d2f94 only in comments. R30 repeated R29 exactly up to the ECO stage: its
tree-stage database is identical byte for byte, and its global-route gate
report is the same.

Trial R29t ran the ECO stage of 8d33e33 on R29's routed layout (4 threads),
then fill, GDS, ``signoff run`` without ``--record`` and the clock report.
Its ECO report lines, sign-off figures and clock report are those of R30
below, to the last digit read. Its ``signoff run`` failed only the record
check (excepted endpoints 2,760 against 2,744 recorded from R26), since a
run without ``--record`` is compared with the figures of the last record.

Sign-off and own checks
-----------------------

``signoff run`` (the tool's lines, check names and item counts)::

  PASS  lock 2/2, design 14/14, size 2/2, bench 15/15, coverage 3/3,
        structure 7/7, equiv 6/6, mutants 2/2, crossings 12/12,
        placement 4/4, grid 7/7, antenna 1/1, gatesim 20/20, macros 7/7,
        parasitics 3/3, electrical 28/28, corners 15/15, slack 60/60,
        power 4/4, rtl 6/6, ir 2/2, clocks 21/21, constrained 26/26,
        exceptions 3/3, sdc 34/34, routing 6/6, lvs 10/10, drc 3/3, goals 8/8
  N/A   frozen, rebuilt, levels, faults, record
        (record: 17 figures were written to runs/signoff.csv, not compared)
  SIGNOFF PASS mg_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks: scan flush passed (248 s), the four-state reset check passed
(2 s), the capture simulation passed (20 s) and the clock report failed
(277 s) on one item::

  insertion      mean   at_occ    below  target
  clk_core      4.372    0.691    3.681  3.500 +- 0.150
  clk_evt       4.048    0.352    3.696  4.000 +- 0.150
  FAIL: clk_core insertion 4.372 ns, target 3.500 +- 0.150 ns

=================================== ============================== ==============================
Figure                              R30 (sign-off's parasitics)    R26
=================================== ============================== ==============================
Setup, worst of every mode          +0.640 ns (capture, ss)        +0.802 ns (capture, ss)
Hold, worst of every mode           +0.016 ns (ff, every mode)     +0.016 ns (ff, every mode)
Pins over a transition limit        0                              2 at ss (one clock net)
Pins over a capacitance limit       0                              0
Clock pin slew at tt                140.3 ps                       139.7 ps
Port skew, largest                  0.233 ns                       0.367 ns
clk_core insertion at ss            4.372 ns                       4.259 ns
clk_evt insertion at ss             4.048 ns (band 3.85 to 4.15)   4.182 ns
clk_core skew at ss                 0.512 ns                       0.977 ns
clk_evt skew at ss                  0.285 ns                       1.055 ns
Shift skew at ss, flops             0.510 ns                       1.055 ns
Head registers less clk1 at ss      -0.484 to -0.264 ns            -0.516 to -0.264 ns
Head registers less clk1 at ff      -0.204 to -0.128 ns            -0.209 to -0.127 ns
Power on the workload at tt         129.7 mW                       127.3 mW
Static IR drop                      0.310%                         0.304%
DRC, LVS, router violations         clean, clean, 0                clean, clean, 0
Cells on the routed layout          79,277                         78,583
Utilization with the SRAMs          50.6%                          50.6%
=================================== ============================== ==============================

Coverage 99.6% of lines and 99.4% of branches; mutants 28 of 30 and 20 of
20; the gate-level bench gave 0 stalls, 0 dropped hits and 1,980 hits per
1,000 cycles on the final netlist.

Worst path of each mode (sign-off's timing, ``sta.tsv`` of each mode and
corner):

======= ====== ======== ======= =====================================================================
Mode    Corner Check    Slack   Path
======= ====== ======== ======= =====================================================================
func    ss     setup    +0.699  ``out_ready`` to ``u_packer.u_skid_gate.u_cell_clone_1/GATE``
func    ff     hold     +0.016  ``u_engine_3/u_cluster.class_header[6]`` to ``event_header[6]``
shift   ss     setup    +7.699  ``u_occ_evt.count[0]`` to itself
shift   ff     hold     +0.016  ``u_engine_3/u_cluster.class_header[6]`` to ``event_header[6]``
capture ss     setup    +0.640  ``out_ready`` to ``u_packer.u_skid_gate.u_cell_clone_1/GATE``
capture ff     hold     +0.016  ``u_engine_3/u_cluster.class_header[6]`` to ``event_header[6]``
======= ====== ======== ======= =====================================================================

The ECO stage
-------------

Its report on the flow's constraints and extraction (5_2_route_eco.rpt)::

  before    slow setup  -0.181 hold   0.153  fast setup   4.409 hold   0.010  slew misses 355
  balance clk_core latest 4.766 ns  aim 4.366 ns  units 550  cells 559  mean rise about 0.107 ns
  balance clk_evt  latest 4.927 ns  aim 4.477 ns  units 108  cells 198  mean rise about 0.372 ns
  repeater clock_delay_5346 on clk_evt_trunk_0_branch_5_net, 1 loads, 290 um from the driver
  insertion clk_evt  cells after u_occ_evt 5, removed 2 for a rise of about 0.372 ns
  units     slow setup  -0.355 hold   0.141  fast setup   4.372 hold  -0.037  slew misses 355
  units clk_core early 6  steps 7  skew ss 0.538 -> 0.536 ns  still early 2
  shift pads 12  skew ss 0.592 -> 0.535 ns
  SRAM outputs over 90% of 27.56 fF, buffered 2
  after     slow setup  -0.370 hold   0.137  fast setup   4.380 hold   0.016  slew misses 0
  verdict done

The flow's constraints carry margins over sign-off's, so its setup figure
reads below sign-off's +0.640 ns. The repeater on the ``clk_evt`` branch
net that caused R26's transition miss removed that miss; the balance of
whole units on extracted wires took every skew within its limit.

Diagnosis
---------

Only ``clk_core`` insertion is missed: 4.372 ns at ss against 3.5 ns within
0.15 ns, 0.691 ns up to the controller's output and 3.681 ns below it. The
balance raised the mean from the tree's figure by about 0.107 ns, since
early units are padded up to the latest, which is an SRAM ``clk1``
(``u_engine_0/u_wire_sram``) held behind its head registers. The target was
missed by four attempts (R07, R10, R12, R16a), and the budget line that
limits it is in the specification, section Latency budget. It stays in
signoff/pending.

Next
----

The insertion delay is the one open target. The requirements allow no
further attempt after the fourth; the segments that limit it are in the
specification, section Latency budget.
