===================================================================
R35: clean rebuild of release 1.1.1 on another machine
===================================================================

Run R35 is a ``make signoff`` from an empty build on a fresh clone at
commit 597d793, whose base variant has the flow inputs of commit 0f108b5
(release 1.1.1), on a machine of the project's kind with another
processor (Intel Xeon at 2.0 GHz; R32 and R33 ran on AMD EPYC). It ran
with 6 threads at lowered scheduling priority beside other work. The flow
ran from 18:12 to 00:53; its ``signoff run`` was cut off by the end of the
session and was run again on the finished layout with the same command
(54 minutes, beside run R36).

Stage times: synthesis and floorplan 3 minutes, placement 38, tree stage
51, global routing 47, detailed routing 110.

Result
------

It landed on R32's layout:

* the ECO stage report (5_2_route_eco.rpt) is R32's line for line, from
  ``before slow setup -0.584 hold 0.133`` to the last round's
  ``new cells 88, nets rerouted 939``;
* the 17 figures that ``signoff run --record`` writes to runs/signoff.csv
  are R32's (the file was unchanged after the run);
* the clock report is R32's: ``clk_core`` insertion 4.396 ns (the one
  failure, listed), ``clk_evt`` 4.091 ns, head registers lead ``clk1`` by
  0.265 to 0.476 ns at ss and 0.134 to 0.196 ns at ff.

``signoff run``: SIGNOFF PASS mg_evb, 29 passed; not applicable: frozen,
rebuilt, levels, faults, record. Own checks: scan flush, the four-state
reset check and the capture simulation passed; the clock report failed on
``clk_core`` insertion only.

=================================== ===================== =====================
Figure (sign-off's parasitics)      R35                   R32
=================================== ===================== =====================
Setup, worst of every mode          +0.865 ns (capture,   +0.865 ns
                                    ss)
Hold, worst of every mode           +0.009 ns (ff)        +0.009 ns
``clk_core`` insertion at ss        4.396 ns (listed)     4.396 ns
Power on the workload at tt         128.97 mW             128.97 mW
Static IR drop                      0.307%                0.307%
Cells on the routed layout          78,923                78,923
=================================== ===================== =====================

Diagnosis
---------

The flow of release 1.1.1 builds one layout at 6, 8 and 11 threads on two
processors, so no second layout of that commit comes from a clean rebuild.
The databases were not compared byte for byte, since R32's build is no
longer kept.
