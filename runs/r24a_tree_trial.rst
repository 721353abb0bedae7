==============================================================
R24a: tree stage and global routing of commit 785621b
==============================================================

Trial R24a ran the tree stage of commit 785621b on run R22's placement (3
threads, 58 minutes) and then global routing (3 threads, 47 minutes).
Trial R24t ran the ECO stage's clock trim of the same commit on R22's
routed layout before its ECO (``5_2_route_pre_eco.odb`` with the flow's
extraction, 2 threads, 12 minutes), without writing anything back.

Tree stage
----------

The new steps reported::

  [INFO FLW-0955] clk_shift: clkbuf_16 beside u_occ_evt's shift input, 887 um from its driver
  [INFO FLW-0956] SRAM clk0 pins on a buffer of their own: 2
  [INFO FLW-0957] Antenna diodes on clock inputs over 250 um from their driver: 189

The tree report on placement estimates showed a ``clk_core`` maximum of
5.711 ns at ss against 4.821 ns on R22. The seven latest sinks were the two
far ``clk0`` pins (5.382 and 5.258 ns) and five registers of the leaves
next to them (up to 5.415 ns), against 4.696 ns for the latest ``clk1``.
Their ``clkbuf_16`` hung on the net that feeds the leaf buffer, and that
net is driven by the balance cell of the leaf, a ``clkdlybuf4s50_1``,
which then drove 531 µm of wire. Commit c191ef9 puts the buffer beside the
leaf buffer, on the leaf net, so that the leaf carries one short input and
the buffer drives the long wire.

Global routing
--------------

Global routing had no overflow. The diodes of the tree stage took the
router's own diodes on clock nets from 63 on 19 nets (R22) to 40 on 13, but the
port buffer net of ``clk_shift`` (``clock_delay_2_net``) again took 22 of
them and its guides again ran on met1 (1,004 µm of met1 guides, 794 µm of
met2, 433 µm of met3). The router's diodes stand at the ``clkbuf_4`` shift
pad beside ``u_occ_core``'s multiplexer, (1,212, 22) µm, and the guides
leave the port buffer at (1,200, 8) µm westward along the south edge under
the engine 0 grid SRAM, on met1 from x = 1,207 to 476 µm, and reach
``clk_shift_repeater`` at (917, 596) µm round the SRAM's west side. The
direct path up the channel is 871 µm. The global router's clock layers
(met2 to met4) apply to this net, which reaches no register clock pin,
and yet the guides use met1. Where the router assigns them was not found.

The diode beside each far clock input is therefore no fix for this net:
the violation is at the shift pad, 12 µm from the port buffer, and the
detour comes from the route, not from the diodes. A fix must keep this
net's route out of the south edge strip, for instance with the repeater
in the channel straight above the port buffer and the shift pad driven
from a net of its own.

Clock trim on R22's layout
--------------------------

The new shift trim of the ECO stage resized the two shift pads ahead of
the earlier controller and took the shift skew of every second register
from 1.341 to 0.782 ns at ss on the flow's extraction::

  shift pads 2  skew ss 1.341 -> 0.782 ns

============================================ ============== ==============
Figure                                       R22            R24a or R24t
============================================ ============== ==============
Far clock ``clk0`` buffers                   0              2
Router's diodes on clock nets                63 on 19 nets  40 on 13 nets
``clock_delay_2_net`` met1 guides            995 µm         1,004 µm
``clk_core`` maximum, tree estimate, ss      4.821 ns       5.711 ns (far ``clk0``, fixed in c191ef9)
Shift skew, flow extraction, ss (R24t)       1.341 ns       0.782 ns
============================================ ============== ==============
