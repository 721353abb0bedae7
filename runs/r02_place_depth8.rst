==========================================
R02: trial placement at depth 8
==========================================

The first full-size run took the RTL at ``WINDOW_DEPTH`` = 8 (62,896 cells
after synthesis) through ``make place`` with 8 threads: synthesis, the
floorplan from 45% starting utilization, the SRAM field, the grid, scan
replacement, timing-driven and routability-driven global placement with
scan stitching, and detailed placement at the slow and fast corners.

The outline came out at 2,742.98 µm by 2,287.52 µm (1.199:1), and the placed
utilization, taps included, was 48.3%. Global placement took 32 minutes of
the 37, most of it in the sizing pass of the timing-driven mode, because the
core reset fans out to about 1,090 pins. Synthesis buffers are therefore
removed at the floorplan (``REMOVE_ABC_BUFFERS = 1``) and placement-based
repair buffers that net.

The slow-corner slack of each mode after placement (ideal clocks, placement
parasitics, scan flops and clock gates in, 5% derates and 10% on the SRAMs,
setup uncertainty) is given in the next table.

=========== ============== ============== ======
Mode SDC    WNS clk_core   WNS clk_evt    TNS
=========== ============== ============== ======
func        +2.34 ns       +4.00 ns       0
capture     +2.34 ns       +4.00 ns       0
shift       +10.5 ns       +8.5 ns        0
flow        +1.28 ns       +1.59 ns       0
=========== ============== ============== ======

The worst ``clk_core`` path has 27 levels and 9.9 ns of arrival. It runs
from the read pointer of one engine's event FIFO through the packer's
round-robin choice into the window reservation count of another engine::

    Startpoint: u_engine_1/u_cluster.u_event_fifo.read_pointer[0]$_DFFE_PN0P_
    Endpoint:   u_engine_3/u_cluster.reserved[2]$_DFF_PN0_
      1.24    1.24 v u_engine_1/u_cluster.u_event_fifo.read_pointer[0]/Q (sdfrtp_4)
      0.47    4.50 ^ _10273_/Y (sky130_fd_sc_hd__nand3_4)
      0.39    5.60 v _10274_/Y (sky130_fd_sc_hd__inv_8)
      0.41    9.77 ^ u_engine_3/_10009_/Y (sky130_fd_sc_hd__xnor2_1)
                9.91   data arrival time
               12.26   data required time
                2.34   slack (MET)

The next paths run from the head slots of the stream read sides into the
window start and lane count registers (+2.6 to +3.0 ns). The worst
``clk_evt`` paths are port paths (``test_capture_sel`` into the evt clock
controller, the ready outputs) at +4.0 ns or better. The timing goal of the
trial netlist (no worse than -0.67 ns on ``clk_core`` and -0.57 ns on
``clk_evt``) was met with margin, so no RTL path was shortened.

Scan replacement covered every flop but the 18 sequencer flops of the two
clock controllers. The 16 chains held 915 to 918 flops each, with 22 lockup
latches where a chain changes tree.

Not checked in this run: the clock tree, routing, and any timing with
propagated clocks.
