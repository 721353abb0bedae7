=====================================================
R24s: synthesis with ABC in both passes
=====================================================

The flow synthesizes with ``SYNTH_ARGS = -noabc``, so the generic synthesis
skips ABC and only the technology mapping runs it. Run R24s repeated the
synthesis stage of commit 785621b on one thread with ``SYNTH_ARGS`` left
empty and every other setting of the flow, and read Yosys's statistics
(``synth_stat.txt``) against those of run R22, whose synthesis inputs are
the same::

  R24s   49975 2.72E+06 cells
         Chip area for top module '\mg_evb': 2723800.723200
         of which used for sequential elements: 272020.889600 (9.99%)
  R22    56890 2.75E+06 cells
         Chip area for top module '\mg_evb': 2749778.137600
         of which used for sequential elements: 272020.889600 (9.89%)

======================================= ============== ==============
Figure                                  R22 (-noabc)   R24s
======================================= ============== ==============
Cells                                   56,890         49,975
Standard-cell area (SRAMs taken out)    473,470 µm²    447,492 µm²
Combinational area                      201,449 µm²    175,471 µm²
======================================= ============== ==============

The flow's mapping costs 6,915 cells and 25,978 µm², 0.4% of the die. The
netlist of R24s was not placed, timed, simulated or checked for
equivalence, so its power and timing are unknown. The mapping is kept
(block specification, section 10.2).
