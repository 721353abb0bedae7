===================================================================
R32: make signoff from an empty build at commit 0f108b5
===================================================================

Run R32 is a ``make signoff`` from an empty build folder on a fresh clone at
commit 0f108b5, with 11 threads throughout, started once, with the lock
folder beside the clone. It is the first full run with the ECO stage's
refit round (commit d6b17db) and with the head registers in the order of
their names (commit 0f108b5; record "R31: clean rebuild of 35dc1a2 on
another machine"). It gave SIGNOFF PASS, and of the own checks it failed
only the clock report, on the listed ``clk_core`` insertion delay. It took
236 minutes, with trial R31g and the second rebuild R33 beside it:

* synthesis, floorplan and placement: 31 minutes
* tree stage: 38
* global routing: 26
* detailed routing: 49
* ECO stage, three rounds: 61
* fill, final report and GDS: 2
* ``signoff run``: 22
* own checks: 5

Its placed database is R30's and R31's byte for byte, and its tree
database is that of trials R31d to R31f byte for byte.

Sign-off and own checks
-----------------------

``signoff run``: SIGNOFF PASS mg_evb, 29 passed; not applicable: frozen,
rebuilt, levels, faults, record (17 figures written to runs/signoff.csv).

Own checks: scan flush passed, the four-state reset check passed, the
capture simulation passed, and the clock report failed on one item::

  sinks       count      min     mean      max     skew    limit
  clk_core    11244    4.286    4.396    4.793    0.507    0.600
  clk_evt      2046    3.919    4.091    4.266    0.347    0.600
  all_flops   13274    6.915    7.046    7.423    0.507    0.800   (shift, ss)
  insertion      mean   at_occ    below  target
  clk_core      4.396    0.690    3.707  3.500 +- 0.150
  clk_evt       4.091    0.348    3.743  4.000 +- 0.150
  FAIL: clk_core insertion 4.396 ns, target 3.500 +- 0.150 ns

=================================== ===================== ===================== =====================
Figure (sign-off's parasitics)      R32                   R30                   R31
=================================== ===================== ===================== =====================
Setup, worst of every mode          +0.865 ns             +0.640 ns             +0.660 ns
                                    (capture, ss)         (capture, ss)
Hold, worst of every mode           +0.009 ns (ff)        +0.016 ns (ff)        +0.013 ns
``clk_core`` skew at ss             0.507 ns              0.512 ns              0.705 ns (fails)
``clk_evt`` skew at ss              0.347 ns              0.285 ns              0.415 ns
Shift skew at ss                    0.507 ns              0.510 ns              0.705 ns
``clk_core`` insertion at ss        4.396 ns (listed)     4.372 ns (listed)     4.390 ns (listed)
``clk_evt`` insertion at ss         4.091 ns              4.048 ns              4.138 ns
Head registers lead ``clk1``, ss    0.265 to 0.476 ns     0.264 to 0.484 ns     0.252 to 0.466 ns
Head registers lead ``clk1``, ff    0.134 to 0.196 ns     0.128 to 0.204 ns     0.121 to 0.201 ns
Power on the workload at tt         128.97 mW             129.7 mW              129.74 mW
Static IR drop                      0.307%                0.310%                --
Excepted endpoints                  2,536                 2,760                 2,674
Cell area                           755,426 um2           757,230 um2           757,350 um2
Cells on the routed layout          78,923                79,277                --
=================================== ===================== ===================== =====================

The ECO stage
-------------

Its report on the flow's constraints and extraction (5_2_route_eco.rpt)::

  before    slow setup  -0.584 hold   0.133  fast setup   4.452 hold   0.019  slew misses 355
  late clk_core ceiling 4.792 ns  steps 2  skew ss 1.072 -> 0.771 ns
  balance clk_core latest 4.782 ns  aim 4.382 ns  units 526  cells 531  mean rise about 0.097 ns
  units     slow setup  -0.751 hold   0.149  fast setup   4.394 hold  -0.038  slew misses 355
  late clk_core ceiling 4.793 ns  steps 0  skew ss 0.541 -> 0.541 ns
  balance clk_core latest 4.785 ns  aim 4.385 ns  units 24  cells 24  mean rise about 0.004 ns
  refit     slow setup  -0.751 hold   0.149  fast setup   4.416 hold  -0.038  slew misses 355
  units clk_core early 0  steps 0  skew ss 0.500 -> 0.500 ns  still early 0
  shift pads 12  skew ss 0.614 -> 0.500 ns
  skew clk_core all sinks ss 0.500 ns
  after     slow setup  -0.751 hold   0.190  fast setup   4.427 hold   0.010  slew misses 0

The refit round padded 24 ``clk_core`` units that the first round's routed
pads had left more than 0.1 ns under the aim, and the last round found no
unit early. Its slow setup on the flow's constraints, which carry margins
over sign-off's, is a port path; sign-off reads +0.865 ns.

Diagnosis
---------

Every own target but ``clk_core`` insertion is met, with 0.093 ns of
``clk_core`` skew, 0.293 ns of shift skew and 0.034 ns of head-register
lead at ff to spare. The insertion delay (4.396 ns against 3.5 ns within
0.15 ns) stays listed after four attempts (R07, R10, R12, R16a); the
budget line that limits it is in the specification, section Latency
budget.

Second rebuild R33
------------------

Run R33 is a second ``make signoff`` from an empty build on another fresh
clone at commit 0f108b5, with 8 threads throughout and at the lowest
scheduling priority, beside R32 and trial R31g (a first start at 20:00 was
stopped in its tree stage to make room for R31g, and the build emptied;
this start ran from 20:09 to 00:40). It landed on R32's layout: its tree
database is R32's byte for byte, its global-route gate report and every
line of its ECO stage report are R32's, the 17 figures that ``signoff
run`` recorded are R32's, and its clock report is R32's line for line
(``clk_core`` skew 0.507 ns, ``clk_evt`` 0.347 ns, shift 0.507 ns, head
lead 0.134 ns at least at ff; one failure, the listed insertion of
4.396 ns). ``signoff run`` gave SIGNOFF PASS (29 passed), and scan flush,
the four-state reset check and the capture simulation passed.

So at 8 and 11 threads on this machine the flow of 0f108b5 builds one
layout, and a second clean rebuild here cannot give the second layout
that a proof on two layouts asks for. The second layout of this commit's
route stage is trial R31g's, on R31's tree, which is not a clean rebuild.
A clean rebuild on another machine was not run.

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran on R32's layout and
sign-off extraction: 4 passed, 0 failed.
