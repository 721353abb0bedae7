===================================================================
R25: make signoff from an empty build at commit 0d96006
===================================================================

Run R25 is a ``make signoff`` from an empty build folder on a fresh clone at
commit 0d96006, with 11 threads throughout, started once and not continued
across commits. It is the first full run with the ``clk_shift`` line of
repeaters 200 µm apart (commit a5e24b5, trial R25a). It took 206 minutes:

* synthesis and floorplan: 3 minutes
* placement: 26
* tree stage: 44
* global routing: 30
* detailed routing: 36
* ECO stage: 34
* fill and GDS: 3
* ``signoff run``: 25
* own checks: 5

Sign-off and own checks
-----------------------

``signoff run`` gave SIGNOFF FAIL on one check, on one pin::

  FAIL  electrical   25 of 28 items passed, 352 s
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_engine_0/u_wire_sram.u_macro/dout1[29] 28.24 fF (at most 27.56)
          (the same pin in shift and capture at ss)
  SIGNOFF FAIL mg_evb (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, with the pending list as it stood (one row, the
clock report). Of the own checks, scan flush, the four-state reset check
and the capture simulation passed. The clock report failed on 6 items
(below).

=================================== ============================== ===========================
Figure                              R25 (sign-off's parasitics)    R24
=================================== ============================== ===========================
Setup, worst of every mode          +0.787 ns (capture, ss)        +0.931 ns
Hold, worst of every mode           +0.020 ns (ff, every mode)     +0.019 ns (shift, ff)
Pins over a capacitance limit       1 (SRAM ``dout1[29]``, ss)     0
Pins over a transition limit        0 at ss, tt and ff             0
Clock pin slew at tt                140.2 ps                       141.7 ps
Port skew at ss                     0.356 ns at most               0.490 ns (clk_core)
clk_core insertion at ss            4.265 ns                       4.308 ns
clk_evt insertion at ss             4.149 ns (within 4.0 ± 0.15)   4.145 ns
clk_core skew at ss                 0.999 ns                       1.128 ns
clk_evt skew at ss                  1.036 ns                       0.804 ns
Shift skew at ss, flops             1.036 ns                       0.860 ns
Head registers less clk1 at ss      -0.529 to -0.261 ns            -0.526 to -0.254 ns
Head registers less clk1 at ff      -0.219 to -0.126 ns            -0.224 to -0.125 ns
Power on the workload at tt         127.4 mW                       127.4 mW
Static IR drop                      0.305%                         0.305%
DRC, LVS, router violations         clean, clean, 0                clean, clean, 0
Cells on the routed layout          78,486                         78,309
Utilization with the SRAMs          50.6%                          50.6%
=================================== ============================== ===========================

The gate-level bench on the final netlist (``signoff``'s gatesim, 40 runs,
all passing) gave a stall count of 0, no dropped hits and 1,980 hits per
1,000 cycles. Worst paths as ``signoff`` reports them:

* setup at ss, +0.787 ns (capture) and +0.845 ns (func): ``out_ready`` to
  ``u_packer.u_skid_gate.u_cell_clone_1/GATE``;
* hold at ff, +0.020 ns in every mode:
  ``u_engine_3/u_window.window_grid_channel[28]`` to
  ``u_engine_3/u_cluster.u_grid_tree.g_level[1].second_data[0][14]``.

Diagnosis
---------

SRAM output capacitance. ``u_engine_0/u_wire_sram.u_macro/dout1[29]``
drives the net ``u_engine_0/u_wire_read.read_data[29]``: 23.2 fF of wire
and three head register inputs, 28.2 fF in all, on the flow's extraction
as on sign-off's. The macro's view limits its outputs to 27.56 fF. The
flow's timer did not report the pin (``report_check_types
-max_capacitance`` on the same view and parasitics listed nothing), so the
ECO stage's repair never saw it, and the stage reported no capacitance
miss. ``signoff`` applies the limit. The fix is in the ECO stage: every
SRAM output whose net holds over 90% of the limit gets a buffer beside the
pin (trial R25f).

Clock report. Six items failed::

  clk_core    11244    3.976    4.265    4.975    0.999    0.600   (func, ss)
             latest   u_engine_0/u_wire_sram.u_macro/clk0
  clk_evt      2046    3.893    4.149    4.929    1.036    0.600   (func, ss)
             latest   u_fifo_grid.g_entry[7].word[6]$_DFF_P_/CLK
  FAIL: clk_core insertion 4.265 ns, target 3.500 +- 0.150 ns
  all_flops   13274    6.911    7.255    7.947    1.036    0.800   (shift, ss)

* ``clk_core`` skew (func and capture at ss): the latest sink is again the
  ``clk0`` of ``u_engine_0/u_wire_sram``, behind its own ``clkbuf_16`` and
  a long wire.
* ``clk_evt`` skew (func and capture at ss): the latest registers are
  again the entry 7 words of ``u_fifo_grid``, behind a far-load buffer
  whose net from its branch buffer goes round an SRAM (run R25t gives the
  figures on R24's layout: 0.133 pF estimated, 0.394 pF extracted).
* Shift skew: 1.036 ns, set by the same two ``clk_evt`` extremes. The ECO
  stage's shift trim took it from 1.236 to 1.031 ns on the flow's
  extraction. With the ``clk_shift`` line the two controllers are balanced
  by 12 pads ahead of ``u_occ_core``, and the shift spread is now that of
  ``clk_evt``.
* ``clk_core`` insertion: 4.265 ns, missed by four attempts and listed.

With the ``clk_shift`` line, port skew is 0.356 ns and shift hold
+0.020 ns at ff; the routes of the line's nets on R25 were not read.

R25f: the SRAM output buffers on R25's layout
---------------------------------------------

Trial R25f ran the ECO stage of commit 9cde0e1 again on R25's routed
layout (``5_2_route_pre_eco.odb``, 15 threads), then fill, GDS and
``signoff run``. It is a trial, not a run from an empty build. The stage
buffered two SRAM outputs (over 90% of 27.56 fF) and ended at -0.167 ns of
setup and +0.193 ns of hold at ss, +0.020 ns of hold at ff on the flow's
extraction, with no slew or capacitance miss (R25's stage: -0.179 ns,
+0.192 ns, +0.020 ns).

``signoff run`` on the result: electrical passed 28 of 28 items, so the
capacitance miss is closed. Slack, clocks, routing, gatesim and every other
check that had ended passed, but antenna failed::

  FAIL  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: u_engine_0/net9614 on met3 at u_engine_0/place9630/A (ratio 1057.86, at most 400.00)

At 15 threads the ECO stage's detailed routing came out differently from
R25's at 11, and its antenna repair, three rounds, left that one net (the
stage's own check reported 1 net after the last round, where R25's
reported none after the first). The stage went on regardless. The rounds
are raised to six after this trial (route_eco_drt.tcl); that change has
not been run. LVS and DRC passed. The trial's sign-off line::

  SIGNOFF FAIL mg_evb (not signed off): 27 passed; failed: antenna, record; not applicable: lock, frozen, rebuilt, levels, faults

Its setup slack was +0.762 ns and its hold slack +0.019 ns. The record
check failed only on the count of excepted endpoints (2,760 against the
2,416 of R24's record, which the trial's checkout held; R25 records
2,760).

What would come next: the SRAM output buffers on a full run; the far-load
buffers kept off routes round the macros (a repeater at the macro's edge),
or the units behind them trimmed on extracted delays (run R25t); the far
``clk0`` buffers timed into the balance.
