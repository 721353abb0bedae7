==========================================
R04: placement at depth 6
==========================================

The RTL at commit b98bb69 (``WINDOW_DEPTH`` = 6) was taken through
``make place`` with 8 threads, with the same settings as run R02. Synthesis
gave 56,882 cells. The floorplan script derived a core of 2,708.02 µm by
2,257.60 µm at 45.0% starting utilization and a die of 2,719.06 µm by
2,268.48 µm (1.199:1). The placed utilization, with SRAMs and taps, is
48.1%. Global placement took 1,911 s, and the timing-driven mode grew the
cell area by 7.0%. Scan stitching put 13,274 flops in 16 chains of 828 to
831 flops, with 20 lockup latches.

The picture below (made by ``scripts/layout_picture.tcl``) shows the placement
density. The engines' logic fills the gaps between the SRAM rows and the
central channel, ingest and the router sit by the west pins, and the packer by
the east pins. The write side of engine 0 was placed above its row, not below
it, so its write data reaches the macro's south edge around the macro. Its
paths have over 2 ns of slack, so this was left for the routing runs to judge.

.. image:: r04_place.png

The slack of each mode, from ``scripts/placed_timing.tcl`` on the placed
database (ideal clocks, placement parasitics, 5% derates and 10% on the
SRAMs, setup uncertainty), is given in the next table. Hold with ideal clocks
says little and is listed only as read.

=========== ======= ============== ============== =============== ===========
Mode        Corner  Setup clk_core Setup clk_evt  Setup clk_shift Worst hold
=========== ======= ============== ============== =============== ===========
func        ss      +2.060 ns      +3.735 ns                      +0.47 ns
func        ff      +4.287 ns      +4.841 ns                      +0.11 ns
shift       ss      +10.486 ns     +8.508 ns      +14.891 ns      +0.43 ns
shift       ff      +12.180 ns     +10.189 ns     +17.969 ns      +0.10 ns
capture     ss      +2.060 ns      +3.735 ns                      +0.47 ns
capture     ff      +4.287 ns      +4.841 ns                      +0.11 ns
=========== ======= ============== ============== =============== ===========

TNS is 0 in every mode. The worst ``clk_core`` path is now the
pass-through's first stage, whose input budget leaves 6.0 ns. The register
was placed about 3 ns of buffered wire from its pin::

    Startpoint: bm_in_valid (input port clocked by clk_core)
    Endpoint:   u_passthrough.stage1_valid$_DFF_PN0_
          7.30    7.30 ^ input external delay
          0.38    7.80 ^ wire2388/X (sky130_fd_sc_hd__buf_16)
          1.08    8.88 ^ place13320/X (sky130_fd_sc_hd__buf_2)
          0.92    9.80 ^ place13319/X (sky130_fd_sc_hd__buf_2)
          0.67   10.47 ^ place13318/X (sky130_fd_sc_hd__buf_2)
                 10.47   data arrival time
                 12.53   data required time
                  2.06   slack (MET)

The plan puts the first stage at the south edge. A placement region for the
pass-through stages is the fix to try if the tree or routing takes this
margin.

Not checked in this run: the clock tree and everything after it. The
database was later removed when a change of the flow settings restarted the
flow, so the own scan flush ran on it once before that (all 16 chains,
0 mismatches).
