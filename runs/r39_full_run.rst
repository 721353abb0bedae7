===================================================================
R39: make signoff of the pulse number repair
===================================================================

Run R39 is the layout of the RTL that repairs design review row 32 (commit
4770f57, the pulse number's clear). It is a ``make signoff`` from an empty
build on a clean clone at commit 013aae9, with 12 threads throughout,
started at 16:31 on 2026-12-30. The session ended during the route ECO
step, and ``make signoff`` was started again at commit fb68bd6, whose stage
inputs are 013aae9's, so the stamps kept every finished step and the route
ECO step began again from the saved detailed route. The first sign-off
failed on 8 pins over the transition limit. Commit 6df801d extends the
slew ECO stage to nets with several loads, and ``make signoff`` at that
commit ran the slew ECO stage again, then fill, GDS, ``signoff run`` and
the own checks.

Stage times: synthesis and floorplan 2 minutes, placement 42, tree stage
46, global routing 56, detailed routing 84, route ECO step 2 hours 44
minutes after the restart (29 minutes had run before the stop), slew ECO
stage 16 minutes, fill and GDS 2, ``signoff run`` 58 and own checks 11.

The RTL synthesizes to 57,737 cells in sign-off's count (57,653 for R37). The tree stage put
705 hold buffers in (R36: 757).

Global route and its gate
-------------------------

The first global route converged with 0 overflow in 25 extra iterations
(5.252 m of wire, met1 at 23.8%). The gate after hold and antenna repair
passed (5_1_grt_gate.rpt), where R36's had failed with hold -0.013 ns at
ss and -0.195 ns at ff::

  Scene Register setup  Register hold    All setup     All hold
  slow           1.487          0.273       -0.904        0.148
  fast           4.565          0.039        3.882        0.039
  verdict PASS

Detailed routing ended with 0 violations. Its antenna check found 137
nets, which one round of diode repair and rerouting mended.

Route ECO step
--------------

The first and last lines of its report (5_2_route_eco.rpt), on the flow's
constraints and extraction::

  before    slow setup  -0.952 hold   0.186  fast setup   4.052 hold   0.031  slew misses 348  capacitance misses 0
  balance clk_core latest 4.891 ns  aim 4.491 ns  units 434  cells 444  mean rise about 0.084 ns
  insertion clk_evt  cells after u_occ_evt 6, removed 1  mean 4.004 ns  error 0.226 -> 0.004
  shift pads 12  skew ss 0.670 -> 0.499 ns
  output repeaters 65
  after     slow setup  -1.127 hold   0.137  fast setup   3.989 hold   0.019  slew misses 9  capacitance misses 0
  verdict done

The worst setup path on the flow constraints runs from ``rst_core_n`` to
``evt_wire_ready`` (-1.127 ns at ss). The flow constraints set the pin's
input delay at the mean clock arrival, so the 4.797 ns of ``clk_core``
latency at the reference register counts against the 11.356 ns bound. In
sign-off's endpoint list the worst path to ``evt_wire_ready`` comes from
the ``clk_evt`` reset synchronizer (+3.546 ns at ss), and no setup path
fails there. Why sign-off does not list the ``rst_core_n`` path as the
worst to that port was not traced.

First sign-off: slew on two nets with several loads
---------------------------------------------------

The slew ECO stage of commit 2317895 mended the two nets over 0.9 ns that
have one load (``out_data`` bits 34 and 42, one repeater each) and left the
two with several loads::

  not mended: net11753 at 2.011 ns, 4 cell loads and 0 ports
  not mended: net16910 at 1.397 ns, 7 cell loads and 0 ports

``signoff run`` then gave SIGNOFF FAIL with 28 checks passed and one
failed::

  FAIL  electrical   22 of 28 items passed, 648 s
        fail slew/func/ss_100C_1v60: 8 pins over; worst place11769/A 2.015 ns (at most 1), u_engine_0/_11074_/B 1.99 ns (at most 1)
        fail slew/func/tt_025C_1v80: 4 pins over; worst place11769/A 1.385 ns (at most 1), u_engine_0/_11074_/B 1.368 ns (at most 1)

The same pins failed in shift and capture. Every other check passed,
among them the gate-level bench (24 of 24 items, with run ``reset_both``
and the capacity run's train of full windows), setup (+1.510 ns worst,
func and capture at ss), hold (+0.019 ns at ff), LVS and DRC. Of the own
checks, scan flush, the four-state reset check, the reset structure check
and the capture simulation passed, and the clock report failed only on the
listed ``clk_core`` insertion (4.509 ns).

Net11753 is driven by a ``buf_12`` placement buffer at (870, 646) and
loads four pins of engine 0's wire lane about 400 µm east. The router took
it 2,659 µm round the engine 0 wire SRAM, with 0.48 pF of wire. Net16910 is
the scan enable of the window gate ``u_engine_1/u_window.u_grid_lane.
g_entry[1].u_gate`` and its clones. Five loads lie within 200 µm of its
``buf_16`` driver and read 0.645 ns, but clones 3 and 4 stand 700 to
800 µm east, and the route to them runs 2,022 µm through the row gap
above engine 2.

The fix
-------

Commit 6df801d lets the stage mend nets with several loads. It takes the
routed paths from the driver to each load over 0.9 ns and their common
part, places the repeaters on that part at equal lengths, counted to the
farthest of those loads, and drives them from the last repeater. The other
loads stay on the driver. A net whose far loads part within half a piece of
the driver, or that has a port among its near loads, is still reported as
not mended. Nets with one load get their repeaters as before. Net16910's
route entered one pin's shape at one point and left it at another, which
the wire graph did not join, so points that lie on one pin now connect.
The rerun's report (5_4_slew_eco.rpt)::

  before    slow setup  -1.127 hold   0.137  fast setup   3.989 hold   0.019  slew misses 9  capacitance misses 0
  pins over 0.9 ns at a scene: 10
  net11753 at 2.011 ns: routed 2659 um, 3 pieces, repeaters at (469, 319) (1106, 113), 4 far loads, 0 near, parting at 2271 um
  net16910 at 1.397 ns: routed 2113 um, 2 pieces, repeaters at (1846, 1613), 2 far loads, 5 near, parting at 2022 um
  eco_output_out_data_42_net at 1.036 ns: routed 2134 um, 2 pieces, repeaters at (1737, 1614)
  eco_output_out_data_34_net at 0.946 ns: routed 1869 um, 2 pieces, repeaters at (1853, 1618)
  repeaters 5, nets not mended 0
  nets rerouted 9
  after     slow setup  -1.127 hold   0.137  fast setup   3.989 hold   0.020  slew misses 0  capacitance misses 0
  verdict done

Rerouting of the 9 nets converged to 0 violations, with no antenna
violation, and the stage's extraction then counted no pin over 0.9 ns.

Sign-off and own checks
-----------------------

``signoff run`` at 6df801d: SIGNOFF PASS mg_evb, 29 passed; not
applicable: frozen, rebuilt, levels, faults, record. The lock check passed
with the lock beside the clone. The bench passed its 12 runs on the RTL
and 24 of 24 gate-level items (12 runs on the synthesized and the final
netlist, each from four starts), with 99.6% of lines and 99.5% of branches
covered and 30 of 30 mutants caught (19 of 20 in control logic; mutant 108
survives, as on R37).

Own checks: scan flush, the four-state reset check, the reset structure
check and the capture simulation passed; the clock report failed on
``clk_core`` insertion only, a target listed in signoff/pending::

  sinks       count      min     mean      max     skew    limit
  clk_core    11267    4.394    4.510    4.977    0.583    0.600
  clk_evt      2058    3.909    4.050    4.216    0.308    0.600
  all_flops   13309    6.951    7.080    7.466    0.515    0.800   (shift, ss)
  insertion      mean   at_occ    below  target
  clk_core      4.510    0.698    3.813  3.500 +- 0.150
  clk_evt       4.050    0.350    3.699  4.000 +- 0.150
  FAIL: clk_core insertion 4.510 ns, target 3.500 +- 0.150 ns

The figures of R39 against those of R37 (the RTL of commit 929bb39) are
given in the next table, on sign-off's parasitics.

=================================== ===================== =====================
Figure                              R39                   R37
=================================== ===================== =====================
Setup, worst of every mode          +1.510 ns (func and   +0.820 ns
                                    capture, ss)
Hold, worst of every mode           +0.019 ns (ff)        +0.022 ns
``clk_core`` skew at ss             0.583 ns              0.569 ns
``clk_evt`` skew at ss              0.308 ns              0.429 ns
Shift skew at ss                    0.515 ns              0.507 ns
``clk_core`` insertion at ss        4.510 ns (listed)     4.505 ns (listed)
``clk_evt`` insertion at ss         4.050 ns              4.100 ns
Head registers lead ``clk1``, ss    0.237 to 0.549 ns     0.281 to 0.545 ns
Head registers lead ``clk1``, ff    0.131 to 0.231 ns     0.138 to 0.243 ns
``clk_core`` port skew at ss        0.166 ns              0.286 ns
Clock pin slew, tt                  132.8 ps              138.3 ps
Transition                          none over             none over
Power on the workload at tt         129.0 mW              132.3 mW
Static IR drop                      0.307%                0.312%
Cells after synthesis               57,737                57,653
Utilization with the SRAMs          50.8%                 51.1%
Wire length                         4.177 m               4.292 m
=================================== ===================== =====================

The ``clk_core`` port skew at ss is now within the 0.27 ns that the port
budgets allow.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` on R39's layout and sign-off
extraction: 4 passed, 0 failed. The top design routed to all 503 signal
pins of the abstract with 0 violations, the GDS holds a pin shape and label
for each of the 505 LEF pins, the netlist at ss has 79,857 instances, 8
SRAMs and 503 ports (capture at ss: setup +1.510 ns, hold +0.137 ns), and
the slow model's arcs match the block's own timing::

  Clock    Pins           Arc             Bits     Model     Block    Largest at                     Tolerance
  clk_core out_data       clock-to-output   64     7.604     7.604    -0.0072 out_data[12] fall          0.030 pass
  clk_evt  evt_wire_data  setup             48    -0.966    -0.966    +0.0000 evt_wire_data[31] fall     0.001 pass
  clk_core bm_in_data     setup             96    -1.534    -1.534    +0.0000 bm_in_data[57] fall        0.001 pass
  clk_core bm_out_data    clock-to-output   96     8.379     8.382    -0.0090 bm_out_data[9] fall        0.030 pass

The bad cases of the hand-off checks were not run again on R39.

Not run on R39: a second clean rebuild, and a single ``make signoff`` at
commit 6df801d from an empty build; R39's slew ECO stage ran again on the
routed layout of 013aae9's stages, whose inputs 6df801d shares.

Layout
------

.. image:: r39_layout.png

Routed layout of run R39, placement density drawn.
