=====================================================
R25a: clk_shift on a line of repeaters
=====================================================

Trial R25a ran the tree stage (3 threads, 67 minutes) and global routing
(3 threads, 45 minutes) on run R22's placement, with the tree stage of
commit c191ef9 changed in one place: ``clk_shift`` goes from its port
buffer to ``u_occ_evt`` through a line of ``clkbuf_16`` repeaters at most
200 µm apart, in place of one repeater halfway. A ``clkbuf_16`` input holds
about 210 µm of met3 under the kit's side-area ratio without a diode, so no
span of the line can break the ratio, and a span that short leaves the
router no room for a detour. In trial R24a and in run R22 the port buffer's
net had gone round the engine 0 wire SRAM along the south edge on about
1 mm of met1, with 22 and 12 diodes from the router's antenna repair.

The stage reported::

  [INFO FLW-0947] clk_shift: 8 repeaters over 1760 um to u_occ_evt
  [INFO FLW-0955] clk_shift: clkbuf_16 beside u_occ_evt's shift input, 202 um from its driver

Global routing had no overflow. Every net of the line and the port
buffer's net kept to its span, on met2 to met4, and took no diode from the
router, as the guides of each net show:

========================== ============== =================================
Net                        Router diodes  Guides
========================== ============== =================================
clock_delay_2_net (port)   0              met2 218 µm, met1 18 µm
clk_shift_repeater_1_net   0              met2 251 µm, met3 26 µm
clk_shift_repeater_3_net   0              met2 107 µm, met3 219 µm
clk_shift_repeater_8_net   0              met3 207 µm, met2 12 µm
========================== ============== =================================

The line adds latency in shift: the mean register arrival on the tree
estimate rose from 5.503 ns (run R24) to 7.126 ns at ss,
with the spread at 0.468 ns against 0.507 ns. The shift pads ahead of
``u_occ_core`` grew with it. The tree stage put in 502 hold buffers, 10
of them between the domains (run R24: 483 and 8).

Global routing also showed the largest router diode count on a clock net
on the new ``clkbuf_16`` that drives the far ``clk0`` of
``u_engine_0/u_grid_sram`` (55 diodes on its 480 µm net, in trial R25a
and in run R24 alike). Its guides stay on met2 to met4. The tree stage
does not add its own diode at SRAM pins.

The line is not in run R24, whose tree stage keeps the single repeater.
