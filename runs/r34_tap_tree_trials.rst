==============================================================
R34: flow variants and the first tap tree trials
==============================================================

Release 1.2 rebuilds both clock trees below their controllers, so that
``clk_core`` meets its 3.5 ns insertion target and the clock network takes
less power. The new trees are built in a flow variant of their own
(``make ... FLOW_VARIANT=taptree``), whose results, stamps, sign-off,
check and hand-off folders are apart from the base variant's, and whose
name enters the hash of every stage. Release 1.1.1 remains the base
variant (``make signoff``).

Machine
-------

The trials ran on an AMD EPYC machine (family 25, model 1) with 15 cores
and 48 GiB, booted on 2026-12-25, three days before run R32 was started on
it. The build cache was not empty. The plan asks for a clean rebuild of
release 1.1.1 only on another machine or an empty cache, so none was
started.

Base variant unchanged
----------------------

The tree stage now chooses between the trunk of release 1.1.1 and the tap
tree by ``CLOCK_TREE_STYLE``, and the gate clone size is read from the
variant's settings. The base tree stage of commit d0c28e9 ran on R32's
placed database (4 threads, 34 minutes) and wrote a ``4_cts.odb``
identical byte for byte to R32's (MD5 ``ca8d3afacc78f8a7c8b0e1608381285c``).
Later stages of the base variant were not rerun.

Tap tree
--------

The tap tree removes every buffer that the tree builder put below a
controller. The registers of each clock gate are split into clones of at
most 24 registers within 200 µm, and the ungated registers into groups of
the same size, each on a ``clkbuf_8`` leaf buffer. A ``clkbuf_16`` tap
drives up to 12 gates and leaf buffers within 300 µm. Trunk lines run from
the controller with repeaters at most 1.5 mm apart, and at their end a
branch driver at the middle of each group of up to four taps drives them.
No buffer stands above a gate other than the trunk, its branch drivers and
the taps. The balance steps of release 1.1.1 (line heads, units, ``clk1``
pads, equal latency after both controllers, shift and insertion pads)
follow unchanged.

Trials R34a and R34b ran the variant's tree stage on R32's placed database
in a harness that leaves out the tree builder (whose buffers the tap tree
removes) and the hold repair. Figures are at ss on placement parasitics
and are compared with R32's tree stage in the next table. R34a put each
group of four taps on a line of its own. R34b groups the taps by branch
drivers. R34c has taps of up to 24 units within 400 µm and lines of up to
six branches within 1,600 µm.

=========================================== ========= ========= ========= =========
Figure at the tree stage, ss                R32       R34a      R34b      R34c
=========================================== ========= ========= ========= =========
``clk_core`` trunk lines                    8         67        19        8
``clk_core`` taps                           (none)    169       169       111
Clock gates below ``u_occ_core``            563       1,137     1,137     1,137
Tree and trunk cells below ``u_occ_core``   1,675     508       503       398
Delay cells below ``u_occ_core``            2,137     824       893       1,185
``clk_core`` mean latency                   4.622 ns  4.411 ns  4.202 ns  4.181 ns
``clk_core`` skew                           0.717 ns  0.710 ns  0.676 ns  0.672 ns
``u_occ_core`` output to registers          3.614 ns  2.753 ns  3.059 ns  3.181 ns
``u_occ_evt`` output to registers           3.666 ns  2.867 ns  3.212 ns  3.311 ns
Shift skew                                  0.468 ns  0.731 ns  0.509 ns  0.478 ns
=========================================== ========= ========= ========= =========

The latency budget of R34b (``scripts/clock_budget.tcl``, placement
parasitics) shows where the time goes::

  group             sinks   port    occ  trunk   tree   gate   leaf   wire   clk1    bal  total
  clk_core mean     11244  0.309  0.563  1.439  0.396  0.426  0.000  0.006  0.001  0.944  4.084
  clk_core unpadded     1  0.309  0.563  2.287  0.352  0.720  0.000  0.008  0.000  0.000  4.239

The multiplexer of ``u_occ_core`` drives 19 line heads and takes
0.563 ns (0.440 ns on R32). The far lines take 2.29 ns to their taps:
the head 0.50 ns, a repeater 0.68 ns that drives 1.5 mm of line and the
wires to branch drivers up to 600 µm apart, and the branch driver
0.45 ns. The slowest gates still take 0.72 ns. With 0.87 ns ahead of the
controller's output, the 3.5 ns target leaves about 2.6 ns below it, so
the latest unpadded sink (3.37 ns below the output) must come in by about
0.8 ns. R34a reached 2.75 ns below the output with 67 lines, but its
multiplexer then drove 67 heads and the insertion ahead of the output
rose to 1.66 ns. R34c, with eight lines, brought the multiplexer back to
0.432 ns, but its larger taps took 0.58 ns and its far lines 2.33 ns, and
its latest unpadded sink stood at 4.277 ns.

Trial R34d repeated R34b with the three cells of ``u_occ_core`` moved by
the harness to the middle of the die, (1,360, 1,130) µm, ahead of the
gate clones. The latency below the controller's output fell to 2.562 ns
(``u_occ_evt``: 2.589 ns) and the shift skew to 0.464 ns, but the clock
now reached the multiplexer's output at 1.621 ns, since the port buffer
drove the 1.1 mm to the controller, and the ``clk_core`` mean stayed at
4.183 ns (skew 0.707 ns). Moving the controller only moves delay ahead of
it. The insertion follows the number of stages from the pin to the
registers, about ten of 0.25 to 0.7 ns each on every trial. Reaching
3.5 ns means at most four stages below the multiplexer (line head, one
repeater or none, tap, gate), with each line's head driving its taps
directly.

Trial R34e took a step that way. Each line head drives its four taps
without a branch driver (``CLOCK_BRANCH_DRIVERS`` = 0, one branch a line,
67 lines), and the harness gave ``u_occ_core``'s mode multiplexer the
``mux2_8`` size for the 67 heads. The multiplexer took 0.44 ns, the
latency below its output was 2.655 ns, and the ``clk_core`` mean fell to
4.003 ns (skew 0.693 ns), the lowest of these trials. The shift skew rose
to 0.811 ns at ss on placement parasitics, over its 0.8 ns limit, and the
67 lines cost wire whose power is not yet read.

Open after R34
--------------

* A tree with at most four stages below the multiplexer: no branch
  level, lines that end on their taps, and ``u_occ_core`` nearer the
  middle of its sinks with a repeated line from the pin (R34d alone
  moved the delay ahead of the controller).
* Gate clones sized to their loads, so that no gate takes over 0.5 ns.
* The number of gates doubled (1,451 against 677 on R32). Their power
  is not yet known: the clock power breakdown of R32 by class did not
  finish in this session.
* No trial has yet run global routing, the ECO stage or a workload power
  run.
