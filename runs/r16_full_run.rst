===================================================================
R16: event-stream pins, SRAM input limit and clock trim on extraction
===================================================================

Run R16 is the third ``make signoff`` from an empty build folder, on a
fresh clone at one commit (ac94cf0), with 12 threads throughout. It follows
the misses of runs R14 and R15 (the record of R14). Two measurements and a
tree trial came first and are recorded here.

R15 on sign-off's parasitics
----------------------------

The clock report read the flow's own extraction (``6_final.spef``, the
platform's nominal RC rules), while sign-off extracts ss with the kit's
maximum rules and ff with its minimum. Read on sign-off's SPEF files, the
layout of R15 gives:

===================================== ============== ==============
Figure at ss                          Flow SPEF      Sign-off SPEF
===================================== ============== ==============
Insertion, clk_core                   4.146 ns       4.275 ns
Insertion, clk_evt                    4.152 ns       4.201 ns
Skew, clk_core                        0.728 ns       0.854 ns
Skew in shift, flops and SRAM pins    0.728 ns       0.854 ns
Skew in shift, flops only             not read       0.788 ns
===================================== ============== ==============

The report now reads sign-off's files, the ECO stage extracts with the same
rules (slow scene maximum, fast scene minimum), and the shift skew counts
flops only, as the requirement states it: the timer lists the SRAMs' clock
pins among the register clock pins, and the report had counted them.

With the run-time SRAM view holding the data and control inputs to 0.2 ns
(``signoff run --only timing,macros`` on the layout of R15), sign-off's
electrical check reads the new limit: 403 pins over at ss, 278 at tt and 62
at ff, worst ``u_engine_1/u_wire_sram.u_macro/addr1[3]`` at 0.752 ns. The
macros check passes with the copied view.

The clock trim of the ECO stage (``flow/clock_trim.tcl``) was tried on the
same layout and parasitics. Resizing the ``clk1`` pads brought each SRAM's
lead cost from 0.07 to 0.16 down to 0.03 to 0.11 (heads leading ``clk1`` by
0.26 to 0.47 ns at ss, with the latest at ff held at 0.13 ns). No
insertion pad stood ahead of either controller, and both domains arrive
later than their targets, so the trim left them.

R16a: fourth attempt on the clk_core insertion delay
----------------------------------------------------

``scripts/clock_budget.tcl`` split the latency of R14's tree by segment
(the specification, section "Latency budget"). Balance cells made the
largest part of the ``clk_core`` mean, 1.09 of 4.50 ns, and the trunk
lines had been padded against gated registers before the gates were lifted
one level. The trial balanced the lines after the lift (tree stage only, on
R14's placement, 6 threads), and also left out the ``clk_evt`` port buffer,
since ``u_occ_evt`` stands beside its pin.

=============================== ============ ============
Tree, placement parasitics      R14          R16a
=============================== ============ ============
Balance cells, clk_core         1,807        1,525
Mean, clk_core                  4.502 ns     4.537 ns
Latest unpadded register        4.627 ns     4.608 ns
Mean, clk_evt                   4.360 ns     4.253 ns
Port to u_occ_evt output        0.624 ns     0.517 ns
=============================== ============ ============

The mean did not move. The level of the domain is set by the register that
arrives last without balance cells (the register port's read data: 0.80 ns
of tree buffers above a gate that itself takes 0.86 ns), and 3,715 sinks
arrive after 3.8 ns unpadded. This was the fourth attempt on the target,
and it missed. The target stays open with that budget line as its limit.
The line balance and the ``clk_evt`` port change stay in the flow, since
they remove cells and bring ``clk_evt`` towards its target.

R16: the full run, stopped at global routing
--------------------------------------------

``make signoff`` started at commit ac94cf0 on an empty build. Synthesis gave
56,882 cells, as at RTL freeze. Global placement took 22 minutes and moved
``u_occ_evt`` with 31 cells of its logic beside ``clk_evt``, and the
event-stream output stage, 454 cells, beside its pins at the east end of
the middle row gap. The tree step took 36 minutes, split 135 clock gates
into 486 copies, and added 1,262 balance cells on ``clk_core``, 27 on
``clk_evt`` and 592 hold buffers (10 between the domains). Its report
(placement parasitics, before hold repair) read:

===================================== =========== =========== ============
Figure                                ss          ff          Target
===================================== =========== =========== ============
Mean, clk_core registers and SRAMs    4.487 ns    1.690 ns    3.5 ns at ss
Mean, clk_evt                         4.322 ns    1.596 ns    4.0 ns at ss
Skew, clk_core registers and SRAMs    0.597 ns    0.241 ns    0.6 ns
Skew, clk_evt                         0.301 ns    0.133 ns    0.6 ns
Skew, all flops in shift              0.470 ns    0.237 ns    0.8 ns
Head registers less clk1              -0.519 to   -0.229 to   -0.6 to
                                      -0.225 ns   -0.114 ns   -0.1 ns
===================================== =========== =========== ============

Global routing then stopped after 30 congestion iterations::

  met1            791082        212677           26.88%             4 /  1 / 2771
  met2            804778        241356           29.99%             1 /  3 / 4329
  met3            686104        114574           16.70%             6 /  1 / 617
  met4            437604         67101           15.33%             1 /  1 / 64
  [ERROR GRT-0116] Global routing finished with congestion.

The map of estimated routing demand (``r16_congestion.png`` beside this
record, against ``r14_congestion.png``) shows a saturated band along the
middle row gap from the central channel to the east pins. The move of the
output stage had taken each output register with every cell that feeds
only it, and for ``out_data`` that includes the multiplexer that selects
the event of one of the four engines. The four engines' event data, 256
wires, then crossed the gap in place of the 64 register inputs. From commit
ce70d07 only the output registers, and any buffer between a register and
its pin, move.

The same move without the multiplexers (commit ce70d07, run R17) was
stopped in its tree step. The congestion report of R16 lists among the
overflowing nets the scan-in pins of the moved output registers and the
chain wires of the register port: the chains are stitched by location
before the move, so each moved register also drew both of its chain wires,
besides its data input, through the gap, about 200 wires against the 66
output wires of R14. A trial that put the moved multiplexers back in the
channel on R16's tree database still overflowed on 8,019 edges in the same
area (x = 1,500 to 2,250 µm, y = 750 to 1,500 µm), the nets being forced
over the grid SRAMs of engines 1 and 2. From commit b355573 the output
registers are left to the placer, and only the pins stand in the gap.

R18: the full run at commit b355573, up to global routing
----------------------------------------------------------

``make signoff`` started at commit b355573 on an empty build, with 12
threads. Global placement took 22 minutes and the tree step 42. The tree
split 135 clock gates into 489 copies and added 1,893 balance cells on
``clk_core``, 32 on ``clk_evt`` and 432 hold buffers (8 between the
domains). Its report (placement parasitics, before hold repair) read:

===================================== =========== =========== ============
Figure                                ss          ff          Target
===================================== =========== =========== ============
Mean, clk_core registers and SRAMs    4.566 ns    1.718 ns    3.5 ns at ss
Mean, clk_evt                         4.355 ns    1.610 ns    4.0 ns at ss
Skew, clk_core registers and SRAMs    0.590 ns    0.284 ns    0.6 ns
Skew, clk_evt                         0.275 ns    0.134 ns    0.6 ns
Skew, all flops in shift              0.496 ns    0.279 ns    0.8 ns
Head registers less clk1              -0.492 to   -0.215 to   -0.6 to
                                      -0.209 ns   -0.108 ns   -0.1 ns
===================================== =========== =========== ============

Global routing converged with no overflow after 15 congestion iterations
(usage 22.6% on met1, 23.0% on met2, 14.8% on met3, 15.5% on met4, against
a demand of 635,708 on R16 and 532,627 here). The repair before the diodes
fixed 5,152 slew misses (4,520 cells resized, 806 buffers; the SRAM inputs
now held to 0.2 ns are among them), the antenna repair inserted 436 diodes
and left no net, and the repair after the diodes fixed 748 slew misses. The
gate read::

  Scene Register setup  Register hold    All setup     All hold
  slow           1.592          0.276        0.041        0.250
  fast           4.920          0.050        4.350        0.050
  verdict PASS

Detailed routing had started when this record was written. The rest of
the run (routing, the ECO stage with the clock trim, sign-off and the own
checks) belongs to its own record.

Next
----

* Run R18 to its sign-off report, or a new run from an empty build at the
  same commit; it is the first full run with the pins in the middle row
  gap, the 0.2 ns SRAM input limit, the ECO extraction on the
  kit's RC rules and the clock trim.
* ``clk_core`` skew: the earliest sinks are head registers, aimed 0.2 ns
  below the other units, and the latest is a ``clk1`` pin about 0.3 ns after
  its heads. A balance step in the ECO stage that resizes the delay cells
  of the earliest units on extracted delays, or a balance window of 0.1 ns
  with finer delay cells at the tree stage, would narrow the registers'
  spread of about 0.5 ns at ss.
* ``clk_core`` insertion: the budget line of the specification (no unpadded
  sink over about 3.8 ns) needs the tree buffers above the gates removed
  and the slowest gates split on the far lines.
