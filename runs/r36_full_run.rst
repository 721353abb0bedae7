===================================================================
R36: make signoff of the repaired RTL
===================================================================

Run R36 is the first layout of the repaired RTL (design review rows 26
to 31). It is a ``make signoff`` from an empty build on a fresh clone, with
8 threads throughout. Synthesis, floorplan, placement and the tree stage
ran at commit f2e3d38 (the RTL freeze of the repairs); the route stage
stopped there and was run again at commit fc6d7dd, whose synthesis,
floorplan, placement and tree inputs are f2e3d38's, so the stamps kept
those stages.

Stage times: synthesis and floorplan 3 minutes, placement 40, tree stage
43, global routing 51, detailed routing 91, ECO stage 2 hours 30
minutes, fill and GDS 5, ``signoff run`` 48 and own checks 10.

The repaired RTL synthesizes to 57,661 cells (56,882 for release 1.1.1).
The tree stage put 757 hold buffers in (4_hold_buffers.rpt), and its
``clk_core`` mean at ss on placement estimates is 4.816 ns, against
4.622 ns for the same stage of release 1.1.1 (run R35).

First route stage: GRT-0232
---------------------------

At f2e3d38 the first global route converged (0 overflow after 30
congestion iterations and the extra ones). After the hold repair that
follows it, the incremental route stopped::

  violation type: Horizontal congestion
    comment: capacity:17 usage:18 overflow:1
    bbox = (1573.2000, 1173.0000) - (1580.1000, 1179.9000) on Layer -
  [ERROR GRT-0232] Routing congestion too high.

The edge lies where the row gap between engines 1 and 2 meets the west
side of the east SRAM column, the mouth that the first route had also
cleared last (its last report at iteration 30 was one edge at
(1573.2, 1124.7), capacity 11). The stock flow ends the incremental route
without ``-allow_congestion``, so one edge stops the stage. Commit fc6d7dd
sets met1's layer adjustment to 0.25 in place of 0.30, which gives each
met1 edge one more track. The first global route then left 16 edges
over at iteration 10 (57 before), converged by iteration 15, and the
incremental routes after repair passed.

================================ ============== ==============
Global route                     f2e3d38 (0.30) fc6d7dd (0.25)
================================ ============== ==============
Overflowing edges, iteration 5   544            200
Overflowing edges, iteration 10  57             16
After hold repair                1 (stopped)    0
Wire length                      5.450 m        5.365 m
met1 usage                       26.3%          24.8%
================================ ============== ==============

Flow constraint path from test_mode
-----------------------------------

The global-route gate reads -23.49 ns of setup at ss (verdict FAIL, which
``make signoff`` reports and passes). The path runs from ``test_mode``
through the reset synchronizers' test bypass and ``ingest_open`` to
``evt_wire_ready`` and ``evt_grid_ready``, which the repair made
combinational from the reset states. The flow constraints give
``test_mode`` a 20 ns input delay on ``clk_shift`` and bound it toward
``clk_evt`` by a 11.356 ns maximum delay, which counts that input delay,
so the path can never meet. The mode constraints hold ``test_mode``
constant, so the path does not exist at sign-off; with the mode
constraints on the routed database at ss and placement estimates, the worst
setup was +1.08 ns (capture), +1.14 ns (func) and +7.68 ns (shift). The
flow's repair spent buffers on it. The flow constraints are not changed
in this run, since they are a synthesis input; the path is to be bounded
like the other test pins with the next flow change.

ECO stage
---------

Its report on the flow's constraints and extraction (5_2_route_eco.rpt),
first and last lines::

  before    slow setup -23.849 hold  -0.293  fast setup -17.040 hold  -0.184  slew misses 343
  late clk_evt  ceiling 5.355 ns  steps 0  skew ss 1.170 -> 1.170 ns
  balance clk_evt  latest 5.335 ns  aim 4.885 ns  units 105  cells 130  mean rise about 0.495 ns
  repeater clock_delay_5176 on clk_evt_trunk_0_branch_5_net, 1 loads, 226 um from the driver
  insertion clk_evt  cells after u_occ_evt 4, removed 2  mean 4.001 ns  error 0.457 -> 0.001
  shift pads 12  skew ss 0.807 -> 0.495 ns
  skew clk_core all sinks ss 0.558 ns
  skew clk_evt  all sinks ss 0.430 ns
  output repeaters 60
  after     slow setup -23.556 hold   0.201  fast setup -16.935 hold   0.022  slew misses 6

Unlike release 1.1.1, the routed ``clk_evt`` tree came out with 1.170 ns
of skew, which the first round balanced by padding 105 units and a
repeater on one long branch, and then brought the mean back to 4.0 ns by
taking two cells out after ``u_occ_evt``. The setup figure is the flow
constraint path from ``test_mode`` above. Six slew misses were left.

Sign-off and own checks
-----------------------

``signoff run``: SIGNOFF FAIL mg_evb, 27 passed; failed: crossings,
electrical; not applicable: frozen, rebuilt, levels, faults, record::

  fail reset/rst_core_n: u_reset_control.u_core_state_core.data_out: matches no crossing
  fail slew/func/ss_100C_1v60: 6 pins over; worst eco_output_out_data_18/A 1.567 ns (at most 1),
       eco_output_out_data_11/A 1.286 ns (at most 1)
  fail slew/func/tt_025C_1v80: 1 pins over; worst eco_output_out_data_18/A 1.075 ns (at most 1)

(the same slew items fail in shift and capture). The crossing entry named
both stages of ``u_core_state_core``, but the pin enters that synchronizer
as data, so only its first stage is reached. Commit 5f453b8 drops the
second; ``signoff run --only crossings`` on R36's layout at that commit
passed (15 of 15). The slew misses lie on the nets from the ``out_data``
registers to the output repeaters that the ECO stage puts at two thirds
of the way to the pins. They are not repaired and stand in
signoff/pending.

Own checks: scan flush, the four-state reset check and the capture
simulation passed; the clock report failed on ``clk_core`` insertion only::

  sinks       count      min     mean      max     skew    limit
  clk_core    11267    4.331    4.505    4.897    0.566    0.600
  clk_evt      2058    3.842    4.100    4.272    0.430    0.600
  all_flops   13309    6.890    7.089    7.396    0.506    0.800   (shift, ss)
  insertion      mean   at_occ    below  target
  clk_core      4.505    0.707    3.798  3.500 +- 0.150
  clk_evt       4.100    0.335    3.765  4.000 +- 0.150
  FAIL: clk_core insertion 4.505 ns, target 3.500 +- 0.150 ns

=================================== ===================== =====================
Figure (sign-off's parasitics)      R36 (repaired RTL)    R32 (release 1.1.1)
=================================== ===================== =====================
Setup, worst of every mode          +0.820 ns (func and   +0.865 ns (capture,
                                    capture, ss)          ss)
Hold, worst of every mode           +0.022 ns (ff)        +0.009 ns (ff)
``clk_core`` skew at ss             0.566 ns              0.507 ns
``clk_evt`` skew at ss              0.430 ns              0.347 ns
Shift skew at ss                    0.506 ns              0.507 ns
``clk_core`` insertion at ss        4.505 ns (listed)     4.396 ns (listed)
``clk_evt`` insertion at ss         4.100 ns              4.091 ns
Head registers lead ``clk1``, ss    0.281 to 0.545 ns     0.265 to 0.476 ns
Head registers lead ``clk1``, ff    0.138 to 0.243 ns     0.134 to 0.196 ns
Port skew, worst                    0.284 ns              0.343 ns
Transition                          6 pins over (listed)  none over
Power on the workload at tt         132.3 mW              128.97 mW
Static IR drop                      0.312%                0.307%
Cells on the routed layout          81,392                78,923
Utilization with the SRAMs          51.1%                 50.6%
=================================== ===================== =====================

Not run on R36: ``make handoff`` and ``make handoff-check``, and no layout
picture was drawn.
