==========================================
R08: central channel width
==========================================

Global routing of the placement of run R04 had not converged after the
first clock tree (run R07). To separate the placement from the tree, the
global router was run as a probe on placed databases without a tree, with
the layer adjustments of the flow (0.30, 0.20, 0.10 and 0.10 on met1 to
met4), 15 extra iterations and 4 threads. The probe script is not part of
the flow. Its figures are given in the next table.

============================== ================ ============ =========== ========
Database                       Central channel  Density      Overflow    Time
============================== ================ ============ =========== ========
R04, timing-driven, repaired   150 µm           0.55         3,292       179 s
CI placement, global only      150 µm           0.55         stopped     --
CI placement, global only      400 µm           0.55         178         15 s
CI placement, global only      400 µm           0.40         331         17 s
============================== ================ ============ =========== ========

The CI placements stop after global placement, before repair, so their
high-fanout nets are still unbuffered. On the 150 µm floorplan the probe
stopped with ``GRT-0228`` (an edge usage over the router's limit), and its
pattern routing had already taken longer than both 400 µm probes together.
The comparison with the 400 µm placements is therefore against the repaired
R04 database, which is the harder case for the wider channel.

In the placement picture of run R04 the engines' logic fills the row gaps
of about 118 µm at the placer's density, while the side columns stay almost
empty. The worst overflow of run R07 lay in those gaps and in the 150 µm
central channel at rows 2 and 3. At 400 µm each engine's window controller,
trees and classifier move into the central channel beside their row, and
the row gaps keep the write side and the head registers.

A lower density (0.40) spread the cells into the side columns and doubled
the overflow against 0.55, so the density stays at 0.55. The flow now places
the field with a 400 µm channel (``flow/macro_place.tcl``), and the side
columns shrink from about 595 to 471 µm. The specification's floorplan
section and row 18 of the review table follow.
