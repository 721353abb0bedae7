===================================================================
R37: slew ECO stage on R36's layout
===================================================================

Run R37 is the layout of the repaired RTL with the slew ECO stage of
commit 2317895 (``flow/slew_eco.tcl``, ``make eco``), which runs between
the route stage and finishing. It started from a copy of run R36's build
(synthesis to the tree stage at commit f2e3d38, route stage at commit
fc6d7dd; record "R36: make signoff of the repaired RTL"). The route
inputs of 2317895 are fc6d7dd's, so the stamps kept every stage up to
routing, and ``make signoff`` ran the new stage, fill, GDS, ``signoff run``
and the own checks, with 8 threads.

Stage times: slew ECO stage 37 minutes (two extractions, one detailed
routing session with one antenna round), fill and GDS 9, ``signoff run``
54 and own checks 9.

Cause of R36's slew misses
--------------------------

R36 failed sign-off on 6 pins over the 1 ns transition limit at ss, the
inputs of the output repeaters of ``out_data`` bits 7, 11, 14, 18, 33
and 35. Each is driven by an ``out_data`` port buffer (``buf_12`` or
``clkbuf_16``) in the row gap between engines 1 and 2, about 730 µm west of
its repeater in the same gap. The route stage's ECO adds the repeaters and
judges their nets on placement estimates, and with that gap full the
router took each net round the engine 1 grid SRAM: west into the central
channel, south to the gap below engine 1 and back east. In sign-off's ss
extraction these nets are 1,976 to 2,251 µm of routed path, mostly met1
and met2, with 2.4 to 3.7 kΩ and 0.36 to 0.42 pF (``out_data[18]``:
3.66 kΩ, 0.425 pF, 1.567 ns). The flow's own extraction after the ECO
counted the same 6 misses (5_2_route_eco.rpt, line ``after``).

The fix
-------

The new stage extracts the routed layout, lowers the session's slew limit
to 0.9 ns and takes each net with a pin over it at ss that has one driver
and one load. It follows the net's routed wire from driver to load and
puts ``buf_8`` repeaters on it at equal routed lengths, in
max(2, ceil(sqrt(s / 0.4 ns))) pieces for a net at slew *s*, since the
slew of a distributed RC line grows with the square of its length. Each
piece can reuse the part of the old route that it replaces. Only the new
cells are legalized; the changed nets are routed again (global, then
detailed), fillers go back, and the result is extracted again. Its report
(5_4_slew_eco.rpt)::

  before    slow setup -23.556 hold   0.201  fast setup -16.935 hold   0.022  slew misses 6  capacitance misses 0
  pins over 0.9 ns at a scene: 6
  eco_output_out_data_18_net at 1.567 ns: routed 2207 um, 2 pieces, repeaters at (1735, 658)
  eco_output_out_data_11_net at 1.286 ns: routed 2251 um, 2 pieces, repeaters at (1785, 619)
  eco_output_out_data_7_net at 1.222 ns: routed 2081 um, 2 pieces, repeaters at (1773, 656)
  eco_output_out_data_35_net at 1.156 ns: routed 1976 um, 2 pieces, repeaters at (1781, 652)
  eco_output_out_data_33_net at 1.155 ns: routed 2169 um, 2 pieces, repeaters at (1755, 660)
  eco_output_out_data_14_net at 1.059 ns: routed 1990 um, 2 pieces, repeaters at (1879, 1614)
  repeaters 6, nets not mended 0
  nets rerouted 12
  after     slow setup -23.556 hold   0.201  fast setup -16.935 hold   0.022  slew misses 0  capacitance misses 0
  verdict done

The setup figure is the flow constraint path from ``test_mode`` (record
R36, section Flow constraint path from test_mode); sign-off does not
have it. Detailed routing of the 12 nets converged to 0 violations; the
antenna check then found 5 nets, and one round of repair and rerouting
left none. Legalization moved the new cells by 16 µm at most.

Slew on sign-off's ss extraction, read with the functional constraints on
6_final.odb (OpenROAD, not a ``signoff`` check):

============ ===================== =================== ===================
``out_data`` R36, repeater input   R37, new repeater   R37, old repeater
============ ===================== =================== ===================
bit 18       1.567 ns              0.521 ns            0.597 ns
bit 11       1.286 ns              0.387 ns            0.443 ns
bit 7        1.225 ns              0.360 ns            0.502 ns
bit 35       1.160 ns              0.325 ns            0.547 ns
bit 33       1.158 ns              0.392 ns            0.564 ns
bit 14       1.062 ns              0.458 ns            0.539 ns
============ ===================== =================== ===================

Sign-off and own checks
-----------------------

``signoff run``: SIGNOFF PASS mg_evb, 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record. The lock check was not applicable
because the clone had no lock beside it; ``signoff run --only lock`` with
the lock present then passed (2 of 2 items).

Own checks: scan flush, the four-state reset check and the capture
simulation passed; the clock report failed on ``clk_core`` insertion only,
a target listed in signoff/pending::

  sinks       count      min     mean      max     skew    limit
  clk_core    11267    4.331    4.505    4.900    0.569    0.600
  clk_evt      2058    3.842    4.100    4.272    0.429    0.600
  all_flops   13309    6.890    7.089    7.398    0.507    0.800   (shift, ss)
  insertion      mean   at_occ    below  target
  clk_core      4.505    0.707    3.798  3.500 +- 0.150
  FAIL: clk_core insertion 4.505 ns, target 3.500 +- 0.150 ns

The rerouting moved a few neighbouring clock wires: ``clk_core`` skew
0.569 ns against R36's 0.566 ns, shift skew 0.507 against 0.506 ns.

=================================== ===================== =====================
Figure (sign-off's parasitics)      R37                   R36
=================================== ===================== =====================
Setup, worst of every mode          +0.820 ns (func and   +0.820 ns
                                    capture, ss)
Hold, worst of every mode           +0.022 ns (ff)        +0.022 ns
``clk_core`` skew at ss             0.569 ns              0.566 ns
``clk_evt`` skew at ss              0.429 ns              0.430 ns
Shift skew at ss                    0.507 ns              0.506 ns
``clk_core`` insertion at ss        4.505 ns (listed)     4.505 ns (listed)
``clk_evt`` insertion at ss         4.100 ns              4.100 ns
Head registers lead ``clk1``, ss    0.281 to 0.545 ns     0.281 to 0.545 ns
Head registers lead ``clk1``, ff    0.138 to 0.243 ns     0.138 to 0.243 ns
Port skew, worst                    0.286 ns              0.284 ns
Clock pin slew, tt                  138.3 ps              --
Transition                          none over             6 pins over
Power on the workload at tt         132.3 mW              132.3 mW
Static IR drop                      0.312%                0.312%
Cells on the routed layout          81,403                81,392
Utilization with the SRAMs          51.1%                 51.1%
Wire length                         4.292 m               --
=================================== ===================== =====================

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` on R37's layout and sign-off
extraction: 4 passed, 0 failed, and ``make handoff-check-bad-cases``
saw each of the four checks reject its bad case. The top design routed
to all 503 signal pins of the abstract with 0 violations, the GDS holds a
pin shape and label for each of the 505 LEF pins, the netlist at ss has
81,411 instances, 8 SRAMs and 503 ports (capture at ss: setup +0.820 ns,
hold +0.202 ns), and the slow model's arcs match the block's own timing::

  Clock    Pins           Arc             Bits     Model     Block    Largest at                     Tolerance
  clk_core out_data       clock-to-output   64     7.807     7.809    -0.0063 out_data[23] fall          0.030 pass
  clk_evt  evt_wire_data  setup             48    -1.053    -1.053    +0.0000 evt_wire_data[26] fall     0.001 pass
  clk_core bm_in_data     setup             96    -0.777    -0.777    +0.0000 bm_in_data[33] fall        0.001 pass
  clk_core bm_out_data    clock-to-output   96     9.105     9.105    -0.0085 bm_out_data[64] fall       0.030 pass

Layout
------

.. image:: r37_layout.png

Routed layout of run R37, placement density drawn.
