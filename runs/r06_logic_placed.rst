==========================================
R06: logic checks on the placed netlist
==========================================

``signoff run --only gatesim`` was run at commit 79230fd with the placed
database of the CI flow (global placement at depth 6, scan chains stitched)
standing in for the final layout, since no routed database exists yet. The
check runs every bench run on the synthesized netlist and on the netlist
written from the database, each from three random start states and from all
ones, with the scan inputs held as the configuration's inserted entry says
(``scan_en`` and ``test_mode`` at 0).

All 20 items passed (10 runs on each netlist, each from four starts), in
134 s. This covers the clock controllers' power-up state (review fault 5):
from every start the functional clocks reached the logic with ``clk_shift``
idle, and the capture run gave its two pulses per domain on both netlists.

The logic checks were run the same way. crossings and structure passed with
the entries of the sign-off configuration (R06 was their first run), and
equiv (31 s) and rtl (162 s) proved the placed netlist equal to the
synthesized one and to the RTL, compared with ``scan_en`` and ``test_mode``
at 0. The scan outputs are not compared there; the own scan flush covers the
chains.

Not covered here: the final layout's netlist, which adds the clock tree and
repair buffers. The check has to be run again on it.
