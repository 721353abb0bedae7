===================================================================
R25t: unit trim on extracted delays, on R24's routed layout
===================================================================

Trial R25t tries a new step of the ECO stage on R24's routed layout
(``5_2_route_pre_eco.odb`` and the flow's extraction of run R24, 4
threads): early clock units slowed on extracted delays. The code is on
branch ``unit-trim`` (commit "ECO stage, trial only: early units slowed on
extracted delays"), not on main. It failed, and no full run has it.

Why
---

On R24 the tree stage read ``clk_evt`` skew 0.292 ns at ss on placement
estimates, and sign-off's parasitics 0.804 ns. The latest ``clk_evt``
registers, ``u_fifo_grid.g_entry[7]``, hang below
``clk_evt_trunk_0_branch_5``, which drives a far-load buffer
(``clock_delay_45``) 586 µm away. Its net was estimated at 0.133 pF and
extracted at 0.394 pF: global routing took it round an SRAM on about
1,860 µm of met3 and met4 guides. The stage delay from the branch buffer
to the gate grew from 0.54 to 0.87 ns. The latest ``clk_core`` registers
(``u_engine_3/u_window.u_grid_lane.g_entry[2]``, 4.878 ns) sit in the
same way behind ``clock_delay_34``, 509 µm from its driver. The balance
of the tree stage cannot see these detours.

What the step does
------------------

Every unit (a clock gate with its subtree, or a leaf's registers) whose
earliest register starts more than a window before the latest register of
its domain is slowed, all units a pass, with a timing update after each
pass:

* its own delay cells step to slower masters;
* then its gate or leaf buffer steps to a weaker drive;
* where those are at their end, or a gate has no delay cell, a cell is
  added on a net of the unit's own.

A unit stops in the window. It steps back where its latest register would
pass the domain's latest, where a head register would come within 0.15 ns
of ``clk1`` at ss (0.115 ns at ff), or where a slew at the unit would rise
over its first value and 0.18 ns. The windows were 0.65 ns for
``clk_core`` (for the 0.8 ns shift skew) and 0.45 ns for ``clk_evt``. Then
the ``clk_evt`` insertion cells between ``u_occ_evt`` and its trunk are
removed one at a time, and resized, to bring the mean back to 4.0 ns.

Results
-------

On the flow's extraction of R24's layout, in the session, before routing:

=============================== =========== ===========
Figure at ss (flow extraction)  before      after
=============================== =========== ===========
clk_core register skew          0.865 ns    0.822 ns
clk_evt register skew           0.803 ns    0.469 ns
clk_evt mean                    4.141 ns    4.011 ns
Shift skew                      0.865 ns    0.822 ns
Early units, clk_core           167         10 left
Early units, clk_evt            107         0 left (79 cells added)
=============================== =========== ===========

The 10 ``clk_core`` units left are head-register slots (for example
``u_engine_1/u_wire_read.g_slot[2]`` at 4.056 ns): one more step would
bring another slot of the same SRAM within 0.115 ns of ``clk1`` at ff.

After the ECO stage's repair, legalization, routing and extraction, the
layout failed badly:

============================ ================ ================
Flow figure                  R24's ECO stage  R25t
============================ ================ ================
Setup at ss                  -0.161 ns        -0.457 ns
Hold at ss                   +0.258 ns        -0.782 ns
Hold at ff                   +0.020 ns        -0.272 ns
Slew misses                  0                8
New cells, nets rerouted     82, 915          161, 1,449
============================ ================ ================

Diagnosis
---------

The worst hold path ends at ``u_regport.command_data[20]``. The cell
added behind ``u_regport.u_command_gate`` (``clock_delay_4571``) had
stepped down to ``clkbuf_1``, and routed it drives four leaf buffers on
0.092 pF at 1.684 ns of slew and 1.359 ns of delay. ``clock_delay_4620``
behind a ``u_fifo_grid.g_entry[12]`` gate did the same at 0.999 ns. The
first run checked the slew only at the unit's entry, its registers and
the loads of its gate. A second run checked the loads of every cell of
the unit and started added cells at ``clkbuf_16``, and failed the same way
(hold -0.782 ns at ss). In the session that cell's output net read under
0.18 ns of slew, since the step accepted it, and routed it read 1.684 ns.
A net that an edit creates has no extracted parasitics, and the placement
estimate that the shared helper asks for did not give it a comparable
wire; why was not read further. So every added cell, and every net that
a removed cell merged, was timed on figures far from the routed ones. The
resized cells kept their nets and their extracted wires.

Next
----

* Unit trim by resizing only: no added cell, no removed insertion cell.
  On the trial that takes ``clk_core`` to 0.822 ns and ``clk_evt`` only to
  about 0.757 ns.
* Give each new net the capacitance of the net it came from
  (``set_load``) before timing it, and try the trial again.
* Remove the cause at the tree stage: a far-load buffer whose straight
  path crosses an SRAM gets a repeater at the macro's edge, so that global
  routing cannot detour it.
