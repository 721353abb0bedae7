===========================================================
R14: controller placement, clk1 hookup and the ECO stage
===========================================================

Run R14 is the second ``make signoff`` from an empty build folder, on a
fresh clone, with 12 threads throughout. It follows the faults that run R13
left (its record, section "Detailed routing, GDS and sign-off"). Two trial
runs came first and are recorded here as R14a and R14b.

R14a: tree on the new controller placement
------------------------------------------

A placement and tree run in a folder of its own (8 threads, commit c849799
with a ``clkbuf_8`` tap on ``clk1``) tried three changes together:

* ``clk_evt`` pin fixed on the west edge at y = 599.4 µm, level with the gap
  between SRAM rows 0 and 1, and ``u_occ_evt`` with the 31 cells of logic
  that feed only it moved beside the pin after global placement. On R13 the
  placer had put the controller by the test pins on the south edge, 1.7 mm
  from ``clk_evt``.
* ``clk_shift``: a ``clkbuf_16`` repeater halfway along the 1,762 µm path
  to ``u_occ_evt``, and both shift multiplexers at ``mux2_4``.
* ``clk1`` of each SRAM driven by a tap on the clock input of the gate above
  its head registers, beside that gate, in place of a direct connection to
  that net.

The clock report of the tree (placement parasitics, before hold repair)
read shift skew 0.451 ns at ss and 0.245 ns at ff, against 2.303 and
0.844 ns on R13, and every head register within -0.604 to -0.294 ns of
``clk1`` at ss, against up to +1.15 ns with the direct connection. The skew
of ``clk_core`` was 0.630 ns, with ``clk1`` pins up to 0.2 ns after the
latest register of the domain.

R14b: ECO on the routed layout of R13
-------------------------------------

The ECO stage (``flow/route_eco.tcl``) was tried on the routed database of
R13 with 4 threads. Its first two versions failed: extraction in the same
session reordered the wires, and detailed routing stopped on them
(``DRT-1010``); a second detailed routing in the same session after a stop
on a pin without an access point (``DRT-1231``) left 2,926 violations that
did not fall in 64 iterations. With extraction and each routing attempt in
a session of their own it routed clean. On the flow constraints it gave:

======== ============== ============== ============== ============== ========== ===========
Step     Setup ss       Hold ss        Setup ff       Hold ff        Slew       Capacitance
======== ============== ============== ============== ============== ========== ===========
before   -0.114 ns      -0.601 ns      +3.951 ns      -0.262 ns      1,425      12
after    -0.121 ns      -0.028 ns      +3.948 ns      -0.045 ns      136        17
======== ============== ============== ============== ============== ========== ===========

It added 195 cells, rerouted 893 nets, removed the wires of one net whose
pin had no access point, and after one antenna round left 18 antenna nets
(22 before). It took 47 minutes on 4 threads.

R14: the full run
-----------------

``make signoff`` started at commit c849799 on an empty build. It was
stopped during global routing to add the ECO stage to the route step and
once more to refit ``clk1`` after legalization, and was continued at commit
8a2111b on the same build. Synthesis, floorplan and placement come from the
empty-build start, since their inputs did not change; the clock tree and
everything after it come from 8a2111b.

Synthesis gave 56,882 cells, as at RTL freeze. Global placement took
20 minutes and moved ``u_occ_evt`` with 31 cells of its logic to
(25.5, 599.4) µm. The clock-tree step took 30 minutes (15 of them in the
``clk1`` fit, which tries every mix of pad cells twice), split 137 clock
gates into 499 copies, added 1,798 balance cells on ``clk_core`` and 20 on
``clk_evt`` and 463 hold buffers (7 between the domains). Its clock report
(placement parasitics) read:

===================================== =========== =========== ============
Figure                                ss          ff          Target
===================================== =========== =========== ============
Skew, clk_core registers and SRAMs    0.597 ns    0.324 ns    0.6 ns
Skew, clk_evt                         0.298 ns    0.141 ns    0.6 ns
Skew, all flops in shift              0.449 ns    0.245 ns    0.8 ns
Controller output to registers,       3.568 /     1.374 /     equal
core / evt                            3.556 ns    1.343 ns
Head registers less clk1              -0.527 to   -0.245 to   -0.6 to
                                      -0.245 ns   -0.117 ns   -0.1 ns
===================================== =========== =========== ============

Global routing (22 minutes) converged to zero overflow. The repair before
the antenna diodes fixed 4,794 slew misses (4,453 cells resized, 659
buffers), the antenna repair inserted 8,154 diodes in five rounds, and the
repair after the diodes ran this time: 420 slew misses, 53 buffers and 31
hold buffers. The gate read register setup +2.196 ns and hold +0.233 ns at
ss, and +0.049 ns of hold at ff (PASS). The map of estimated routing demand
(RUDY, global-route database) is ``r14_congestion.png`` beside this record.

Detailed routing reached zero violations, and one antenna round (475
diodes) left 21 antenna nets. The ECO stage then read, on the flow
constraints:

======== ============== ============== ============== ============== ========== ===========
Step     Setup ss       Hold ss        Setup ff       Hold ff        Slew       Capacitance
======== ============== ============== ============== ============== ========== ===========
before   +0.345 ns      +0.077 ns      +4.424 ns      -0.013 ns      1          0
after    +0.345 ns      +0.171 ns      +4.424 ns      -0.004 ns      1          0
======== ============== ============== ============== ============== ========== ===========

It added 34 cells, rerouted 72 nets, removed the wires of one net whose pin
had no access point, and its antenna round left 5 nets. The layout picture
is ``r14_layout.png`` beside this record.

Sign-off
--------

``signoff run`` (12 cores, 30 minutes, DRC the longest check) gave ``SIGNOFF FAIL`` with
20 checks passed. Seven checks failed only on rows of the pending list that
named R13 faults which no longer occur (``nothing fails under the pending
row``): gatesim, equiv, rtl, power, ir, slack and clocks. Those rows are
gone from the list. Two checks stay open on their rows:

============ ========= ==========================================================
Check        Result    Finding
============ ========= ==========================================================
gatesim      pass*     every bench run passes on the final netlist
equiv, rtl   pass*     the SRAMs' clk1 and the packer registers agree
slack        pass*     every mode and corner: worst setup +1.469 ns (capture,
                       ss), worst hold +0.027 ns (ff); shift hold +0.159 ns
                       at ss, capture setup +1.469 ns at ss
clocks       pass*     clock slew at tt at most 134 ps; port skew within
                       0.5 ns in every mode
power        pass*     126.0 mW on the workload at tt (81.3 mW in the SRAMs)
ir           pass*     0.300% on VGND, 0.296% on VPWR (166 feed points)
antenna      open      5 nets, two into SRAM ``din0`` on met4 (ratio 14,260
                       against 7,851)
electrical   open      ``out_data[38]`` 1.192 ns and ``out_data[41]``
                       1.109 ns at ss, wires across the grid SRAM of engine 2
routing,     pass      no router violation, open or short; LVS clean; the
lvs, drc               kit's DRC deck
============ ========= ==========================================================

\* the check's own items pass; it failed only on its stale pending row.

``make signoff`` then ran the own checks on the final layout: scan flush
(16 chains), the four-state reset check and the capture simulation pass.
The clock report (extracted parasitics) fails 4 items:

===================================== =========== =========== ============
Figure                                ss          ff          Target
===================================== =========== =========== ============
Insertion, clk_core                   4.145 ns    1.605 ns    3.5 ns at ss
Insertion, clk_evt                    4.152 ns    1.564 ns    4.0 ns at ss
Skew, clk_core (func and capture)     0.760 ns    0.410 ns    0.6 ns
Skew, clk_evt                         0.337 ns    0.167 ns    0.6 ns
Skew, all flops in shift              0.760 ns    0.410 ns    0.8 ns
Head registers less clk1              -0.525 to   -0.247 to   -0.6 to
                                      -0.229 ns   -0.109 ns   -0.1 ns
Utilization with the SRAMs            50.4%
===================================== =========== =========== ============

The latest ``clk_core`` sink is ``clk1`` of the engine 1 grid SRAM and the
earliest a head register of engine 0: the routed wires from the ``clk1``
taps to the macro pins add about 0.16 ns over the tree's estimate.

R15: second ECO on the routed layout of R14
-------------------------------------------

The ECO stage gained two steps (commit 337e15f): a ``buf_8`` repeater on
every output more than 800 µm from its driver, placed two thirds of the
way and moved towards the pin until it is off every macro, and up to three
antenna rounds. It was run on the routed database of R14 with 12 threads,
followed by fill, the final stage, GDS and sign-off, as the route step's
recipe runs them. It added 39 output repeaters and 7 hold buffers, rerouted
91 nets, and the antenna rounds went from 10 nets to 3, 3 and 0:

======== ============== ============== ============== ============== ========== ===========
Step     Setup ss       Hold ss        Setup ff       Hold ff        Slew       Capacitance
======== ============== ============== ============== ============== ========== ===========
before   +0.345 ns      +0.171 ns      +4.424 ns      -0.004 ns      1          0
after    +0.344 ns      +0.171 ns      +4.422 ns      +0.017 ns      0          0
======== ============== ============== ============== ============== ========== ===========

``signoff run`` then passed slack in every mode and corner, clocks, antenna
(no net left) and electrical (no pin over), but failed structure, equiv,
rtl, gatesim, power and ir, with ``SIGNOFF FAIL`` and 21 checks passed. The
repeaters had taken each port off its net and onto a new one, and the
netlist names a port's net after the port, so both nets of each repeater
got the port's name: 39 combinational loops and fighting drivers, and a
bench that does not build (``wire x=x``). The layout itself was sound (LVS
and DRC passed). The stage now keeps each port on its own net and moves
the old driver to a new net ahead of the repeater; on the routed database
of R14 that writes a netlist in which each repeater's input and output are
distinct nets. That correction has not yet been through a full run, so the
sign-off figures of the README and the pending list stay those of R14, and
R15's ``runs/signoff.csv`` figures were not kept.


Next
----

* A full run with the corrected output repeaters and the three antenna
  rounds of the ECO stage, which on R15 cleared the two output slews and
  every antenna net.
* The ``clk1`` fit on a better estimate of the wire from each tap to its
  macro pin (the tree's estimate was about 0.16 ns short of the extracted
  delay), so that ``clk1`` does not stand above the latest register.
