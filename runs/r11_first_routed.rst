==========================================
R11: first routed layouts
==========================================

Two routed layouts were made on the final placement (SRAM rows 0.4 µm
above the routing grid). The first took the clock tree of run R09 (the
hooks of run R07) through global routing, detailed routing, fill and GDS,
with the gate to detailed routing bypassed by hand, so that the sign-off
checks could be tried on a whole layout while the new tree was prepared.
The second is the full run R13, whose global-route stage needed the fixes
below before it reached detailed routing.

Routing of the first layout
---------------------------

With the clock nets' non-default rules removed, global routing converged
to zero overflow in 6 minutes (the attempt of run R09, with the rules,
stopped with ``GRT-0183`` after antenna repair). Antenna repair at global
route inserted about 10,000 diodes for 1,590 violations. Detailed routing
with 6 threads reached zero violations in five iterations (50,906, 29,214,
26,936, 3,997 and then 0), and the antenna repair after it took five more
rounds of reroutes. The stage took 93 minutes.

Sign-off checks on the first layout
-----------------------------------

``signoff run`` was run on this layout with the layout, logic and timing
checks (``--only``, 4 cores). The function checks were not run. The results
are given in the next table.

============ ========= ==========================================================
Check        Result    Finding
============ ========= ==========================================================
structure    pass
equiv        pass
grid         pass
placement    pass
macros       pass
parasitics   pass
corners      pass
routing      pass
antenna      fail      2 nets into SRAM ``din0`` pins on met4, ratio 16,412
                       against 12,520
crossings    fail      ``test_capture_sel`` had no entry in capture mode
electrical   fail      4,105 pins over the 1 ns transition at ss, most on nets
                       loaded by antenna diodes; 83 over capacitance
slack        fail      hold -0.130 ns at tt and -0.110 ns at ff on SRAM
                       ``addr1`` pins; setup -0.400 ns in capture from
                       ``test_capture_sel``; shift hold -0.036 ns at ss
clocks       fail      89 clock pins over 150 ps of transition at tt (worst
                       248 ps)
lvs          fail      the metal fill of the database is not in the GDS
drc          not read  still running when this record was written
============ ========= ==========================================================

The fixes that followed are in the flow of run R13: ``test_capture_sel`` is
listed as a static input of the controllers in capture, slew and
capacitance are repaired after the antenna diodes at global route, and hold
is repaired again there. The flow's metal fill is written on datatype 28 of
the drawing layers, while the kit's fill layers are separate (36/28 for
met1), so the GDS and the database disagree. The kit's DRC deck has no
density rule, and run R13 still had the fill on. The hold misses on the
SRAM read address come from ``clk1`` being clocked after the head
registers, as the read-data rule asks, and remain for the ECO stage.

Global route of the full run
----------------------------

The first global route of run R13 met hold by 0.05 ns after the flow's own
repair and missed it by 0.344 ns at ss after antenna repair, which had put
53 of its 10,003 diodes on 25 clock nets (trunk lines and leaves). A second
hold repair after the diodes was added. In that position
``estimate_parasitics -global_routing`` stopped with ``EST-0104``
(inconsistent parasitics state), whether or not an antenna check came
between. The step is now guarded, and the gate report states when it stops.
In run R13 it stopped, and the gate read register hold of +0.195 ns at ss
and -0.201 ns at ff on the global-route estimates.
