===================================================================
R31: clean rebuild of 35dc1a2 on another machine
===================================================================

Run R31 is a ``make signoff`` from an empty build on a fresh clone of main
at commit 35dc1a2, whose flow inputs are those of run R30 (commit 8d33e33).
It ran on another machine of the project's kind (15 cores, 48 GiB), with
11 threads as R30, an empty home folder and no lock folder beside the
clone, so that the lock check was not applicable. It took 3 h 14 min. Its
logs and databases are not in the project: the figures below are those
reported with the run, and the findings beside them come from trials on
this machine (R31a to R31c, below).

Figures
-------

=========================================== ===================== ============================
Figure                                      R30                   R31
=========================================== ===================== ============================
``signoff run``                             SIGNOFF PASS,         SIGNOFF PASS, 28 passed
                                            29 passed             (lock not applicable)
Setup, worst                                +0.640 ns             +0.660 ns
Hold, worst                                 +0.0159 ns            +0.0128 ns
Power                                       129.7 mW              129.74 mW
Excepted endpoints                          2,760                 2,674
Cell area                                   757,230 um2           757,350 um2
``clk_core`` skew at ss (func, capture)     0.512 ns              **0.705 ns, fails 0.6 ns**
``clk_core`` insertion at ss                4.372 ns              4.390 ns (listed miss)
``clk_evt`` skew / insertion at ss          0.285 / 4.048 ns      0.415 / 4.138 ns
Shift skew at ss                            0.510 ns              0.705 ns
Head registers lead ``clk1``, ss / ff       0.264-0.484 /         0.252-0.466 /
                                            0.128-0.204 ns        0.121-0.201 ns
=========================================== ===================== ============================

Scan flush, the four-state reset check and the capture simulation passed
on R31. The clock report failed on ``clk_core`` skew and on the listed
insertion delay. Its earliest ``clk_core`` sink was
``u_engine_1/u_wire_write.marker_pending``, its latest
``u_engine_3/u_window.u_grid_lane.g_entry[2].channel[4]``.

Stage figures of R31 (md5 of the databases):

============================ ================================== ==================================
Stage result                 R30                                R31
============================ ================================== ==================================
``1_2_yosys.v``              90ee3f8347ca1984c0592c4755d6c70f   30e8cb242f4712e49b94eaae7694c38e
``2_floorplan.odb``          eb3fb07ca3afe191af35d01b38f8eb26   eb3fb07ca3afe191af35d01b38f8eb26
``3_3_place_gp.odb``         c29f222360ef30fad9d4897fa9893826   c29f222360ef30fad9d4897fa9893826
``3_place.odb``              0809c5ec0b53140560adf72290b240c7   0809c5ec0b53140560adf72290b240c7
``4_cts.odb``                a30e6707a3d682bdbd0cbc259db8cee2   3f00572ccdcd8a5f61c4b61257e05a9e
``5_2_route_pre_eco.odb``    6666d4b06ab297c4e251c52f1b46c4ec   e2ed0126d0429b35cf56b7acfc5a3a70
============================ ================================== ==================================

R31's tree stage report gave ``clk_core`` a slow mean of 4.621 ns and a
skew of 0.717 ns, with 1,675 tree cells, 2,130 added cells and 563 gates
below ``u_occ_core`` (R30: 4.623 ns, 0.717 ns, 1,675, 2,139, 563). Its
ECO stage report began::

  before    slow setup  -0.340 hold   0.213  fast setup   4.317 hold   0.024  slew misses 358
  late clk_core ceiling 4.780 ns  steps 33  skew ss 1.234 -> 0.793 ns
  balance clk_core latest 4.776 ns  aim 4.376 ns  units 558  cells 563
  units     slow setup  -0.306 hold   0.106  fast setup   4.358 hold  -0.118  slew misses 356
  units clk_core early 10  steps 13  skew ss 0.697 -> 0.697 ns  still early 4
  shift pads 12  skew ss 0.697 -> 0.697 ns
  after     slow setup  -0.311 hold   0.202  fast setup   4.373 hold   0.013  slew misses 0

Cause
-----

The first stage whose result differs is the tree stage. The synthesized
netlists differ only in their source attributes, which name the
checkout's path (``src = "../../../work/clean/main/rtl/..."`` on R30);
the floorplan, global placement and placed databases are identical byte
for byte.

Three trials ran the tree stage of 35dc1a2 on R30's placed database on
this machine, each in a clone at another path, with an empty home folder,
only the tools' variables set and no lock folder beside it:

* R31a, 11 threads: its clock tree report is R31's to the last digit
  (mean 4.621 ns, skew 0.717 ns, 2,130 cells added, 563 gates, and
  258, 84 and 114 below ``u_occ_evt``). Its log leaves R30's at the first
  legalization after the trunk lines, gate lift and far-load buffers
  (original HPWL 3,177,420 um against 3,177,357 um), and the unit balance
  then added 2,045 delay cells on ``clk_core`` against R30's 2,053.
* R31b, 4 threads, and R31c, 15 threads: their logs are R30's to the last
  line. Their databases still differ from R30's byte for byte, as R29's and
  R30's global-route databases did with identical logs, so a database's
  checksum does not tell a different layout; the reports do.

So neither the hardware, the thread count, the home folder nor the lock
folder decides the tree. The cause is an order that changed from run to
run: ``head_clock_pins`` sorted the head registers by the text of their
handles, and a handle's text is the object's address with its bytes
reversed (``_007887908f550000_p_odb__dbInst``), which the address layout
changes at every start. The head registers' gates were lifted in that
order, and in some runs the order changed the tree. Read four times on
R30's placed database, the order of the 768 head registers had four
different checksums; sorted by name (commit 0f108b5), it had one in three
reads. R25, R29 and R30 (and R31b, R31c) happened to build the same tree.

With the order by name, trials R31d and R31e (11 threads) and R31f
(8 threads) ran the tree stage of 0f108b5 on the same placed database,
under the same conditions as R31a. Their tree databases are identical byte
for byte (md5 ca8d3afacc78f8a7c8b0e1608381285c). The placed databases of
R32 (11 threads) and of the first start of R33 (8 threads) are identical to
R30's and R31's, so placement does not depend on the thread count either.

Why R31 missed ``clk_core`` skew
--------------------------------

On R31's tree the ECO stage's first round, whose pads are placed on
estimates, left ten ``clk_core`` units more than 0.52 ns under the latest
register once routed and extracted, and the second round, which only
resizes, left four of them early, the earliest where it stood (0.697 ns
of skew before and after its 13 steps). The ECO report of 35dc1a2 does
not say which units these were or why each stopped. On R30's layout the same rounds left six units early, all
within 0.04 ns of the window, so that its skew read 0.538 ns on the flow's
extraction and 0.512 ns at sign-off. The balance was met on one layout,
not on any rebuild. Commit d6b17db adds a refit round that pads again, on
the routed and extracted pads of the first round, every unit still more
than 0.1 ns under its aim, names each unit that the last round leaves
early, and aims the head registers' lead at ff at 0.14 ns. Trial R31g
runs the route stage of 0f108b5 on R31a's tree, which is R31's, so that
the new rounds meet the layout that failed.

One register behind R31's skew, ``u_engine_1/u_wire_write.marker_pending``,
shares the leaf ``clknet_leaf_4_clk_core_domain`` with the far-load buffer
``clock_delay_2179`` on R30's layout. On R30 the first round stepped the
delay cell ``clock_delay_945`` above both from ``clkdlybuf4s50_1`` to
``clkdlybuf4s25_1`` to lower the late loads behind that buffer, and the
register fell from 4.640 to 4.309 ns at ss (R30's ``5_2_route_units``,
the flow's extraction), 0.044 ns inside the window.

Trial R31g: the route stage of 0f108b5 on R31's tree
----------------------------------------------------

Trial R31g took R31a's tree database (R31's tree) into ``make signoff`` of
commit 0f108b5 (6 threads): global and detailed routing, the ECO stage
with its refit round, fill, GDS, ``signoff run`` without the lock folder
and the own checks. Its global-route gate report is R31's (register setup
1.479 ns, hold 0.307 ns at ss, 0.049 ns at ff). Its detailed routing came
out close to R31's but not the same (ECO stage before: slow setup
-0.321 ns, hold 0.204 ns, against R31's -0.340 and 0.213 ns), so it is a
layout of R31's tree, not R31's layout.

ECO report lines (flow's extraction)::

  units     slow setup  -0.315 hold   0.116  fast setup   4.360 hold  -0.111  slew misses 356
  late clk_core ceiling 4.776 ns  steps 0  skew ss 0.724 -> 0.724 ns
  balance clk_core latest 4.756 ns  aim 4.356 ns  units 12  cells 12  mean rise about 0.002 ns
  refit     slow setup  -0.316 hold   0.208  fast setup   4.360 hold  -0.051  slew misses 356
  units clk_core early 0  steps 0  skew ss 0.495 -> 0.495 ns  still early 0
  shift pads 12  skew ss 0.654 -> 0.494 ns
  skew clk_core all sinks ss 0.543 ns  earliest u_regport.g_counter\[8\].value\[24\]$_DFF_PN0_/CLK  latest u_engine_1/u_wire_sram.u_macro/clk1
  after     slow setup  -0.320 hold   0.195  fast setup   4.385 hold   0.017  slew misses 0

The first round left ``clk_core`` at 0.724 ns of skew, as R31's had
(0.697 ns); the refit round padded the 12 units still early and left
none. ``signoff run`` gave SIGNOFF PASS (28 passed, lock not applicable):
setup +0.716 ns (capture, ss), hold +0.0036 ns (shift, ff), 129.78 mW,
0.312% of IR drop. Scan flush, the four-state reset check and the capture
simulation passed. The clock report failed only on the listed ``clk_core``
insertion (4.387 ns); ``clk_core`` skew 0.553 ns, ``clk_evt`` skew
0.416 ns, shift skew 0.525 ns at ss, and the head registers lead ``clk1``
by 0.273 to 0.483 ns at ss and 0.136 to 0.207 ns at ff.
