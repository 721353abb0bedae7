==========================================
R05: mutants and coverage on the RTL
==========================================

``signoff run --only lock,design,bench,coverage,mutants`` was run on the RTL
at commit b98bb69. Every bench run passed, and the figures are given in the
next table.

============================= =========== ==========
Figure                        Measured    Bar
============================= =========== ==========
Lines covered                 99.6%       90%
Branches covered              99.4%       90%
Mutants caught, all modules   28 of 30    26 of 30
Mutants caught, control       20 of 20    14 of 20
============================= =========== ==========

The first draw, before the last bench changes, left five survivors (25 of
30). Two were caught by new checks written from the documents:

* A stuck bit in the wire FIFO's fill count made ready fall for one cycle at
  about seven entries. The back-pressure run now holds ``clk_core`` still and
  requires each stream's 16 hits to be accepted on 16 consecutive
  ``clk_evt`` edges.
* A stuck key bit in engine 0's router-key comparison made the engine miss
  the router's evidence and wait for ``EMPTY_WAIT``. The windows run now sets
  the wait to 1023 and requires windows ended by later hits at the router to
  close within 100 core cycles, the bound that the interface document states.

Three could not be caught at the ports, and they are listed here as known
limits of the bench:

* The masking comparator ``7 < count`` with count bit 2 inverted changes no
  count's result, so the mutant is equivalent. The tool's proof did not
  decide it.
* An inverted bit of a stream read side's slot occupancy lets two reads be
  in flight instead of three. No hit is lost, duplicated or reordered, and
  only the engine's throughput falls (measured 897 against 1,108 hits per
  1,000 core cycles for one engine alone). The documents give no bound for
  a single engine's throughput above the one cluster every 8 cycles that it
  keeps, so no test can hold it.
* The evt reset pin stuck high in the pointer reset leaves the pointers
  uncleared, but a reset of both domains still empties the FIFOs through the
  core side's flush within about 7 core cycles, inside the 16-cycle minimum
  reset. Only the absolute pointer values differ, and no port shows them.

The second draw (at depth 6) left the last two of these as its survivors.
