==========================================
R09: first routing attempt, 400 µm channel
==========================================

The design was synthesized and placed from an empty build folder on a
fresh clone at commit a5c30d4, with the 400 µm central channel (run R08)
and the outline fixed at RTL freeze. The clock-tree hooks of run R07 and the
route hooks of commit 3bdc5dc were then run on that placement with 8
threads. The figures are given in the next table.

=============================================== ================ =============
Figure                                          Value            Stage
=============================================== ================ =============
Placement time (8 threads)                      26 min           place
Utilization with taps and buffers               47%              place
Setup, func, ss, ideal clocks                   +2.31 ns core,   place
                                                +2.99 ns evt
Scan chains                                     16 of 831 to     place
                                                832 flops
Global-route probe, no tree                     8 overflowing    place
                                                edges in 9 s
Insertion through the controller, ss            5.92 ns core,    cts
                                                7.34 ns evt
Skew, ss                                        1.015 ns core,   cts
                                                0.543 ns evt,
                                                0.834 ns shift
Delay cells for balance                         1,978            cts
Hold buffers (flow constraints, both corners)   1,798, hold met  cts
                                                with 0.05 ns
Hold buffers between the domains (shift)        8                cts
Setup WNS at ss, func / shift / capture         +0.797 / +8.377  cts
                                                / +0.741 ns
Hold WNS at ss, func / shift / capture          +0.245 / +0.060  cts
                                                / +0.189 ns
Global route                                    stopped, 40      grt
                                                edges after
                                                32 min
=============================================== ================ =============

The slack figures are from ``flow/mode_report.tcl`` on the tree with
placement parasitics, one mode at a time at both corners. With the port
constraints of commit 3bdc5dc (zero delays on the asynchronous pins under
their one-period bound), no mode misses setup or hold on this database,
against -3.86 ns of setup in func on the tree of run R07.

Global routing went through seven rounds of 30 iterations, relaxing the
non-default rules of the clock nets in the grid FIFO after each, and stopped
with ``GRT-0116`` at 40 overflowing edges::

    Total          2707468        564721           20.86%             3 /  2 / 40
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion reports of the later rounds placed every remaining overflow
on the row of routing cells (6.9 µm) just above the top edge of an SRAM
row, with capacities of 0 or 1 vertical track. The macro's obstructions on
met1 to met4 end 0.62 µm inside its outline, and with the top edge 0.8 µm
above a multiple of 6.9 µm they reached 0.18 µm into that row, which closes
its vertical tracks along the whole macro. Routes that take that row around
the crowded row gap above it cannot leave it again.

The same tree database was routed again as a probe with the SRAM rows moved
0.4 µm lower (top edges 0.4 µm above a multiple of 6.9 µm). Global routing
then converged to zero overflow in 5 minutes, with 1% more vertical
capacity on met2 and met4. Covering the macros with routing obstructions on
met3 and met4 at the old position left 8 overflowing edges at the same
place, and made no difference at the new one, so it was not kept. The
floorplan now places the rows at 0.4 µm (commit 7b117e0), and the flow
restarts from the floorplan.
