===================================================================
R22: hand-off views and their load checks
===================================================================

The hand-off views of run R22 were written again by ``make handoff`` at
commit 13903f8, from R22's final layout and ``signoff``'s extraction of it,
and each view was then loaded by ``make handoff-check`` and each check run
on its bad case by ``make handoff-check-bad-cases``. The target rebuilt no
stage. It took 2 minutes 49 seconds, the checks 4 minutes 36 seconds and the
bad cases 3 minutes 18 seconds, with at most 2 threads in any tool.

Views
-----

The folder build/handoff held these views of R22 after the run.

=============================== ========== ==========================================
View                            Size       Written by
=============================== ========== ==========================================
``mg_evb.gds``                  143.0 MB   the flow's final GDS, copied
``mg_evb.lef``                  88 kB      ``write_abstract_lef``, obstructions on
                                           met5 and the wells removed
``mg_evb.v``                    14.8 MB    ``write_verilog``, without taps, fill
                                           and decap
``mg_evb.pg.v``                 19.9 MB    the same with supply pins
``mg_evb_ss.lib``               374 kB     ``write_timing_model`` in a session of
                                           its own, supply ports as ``pg_pin``
``mg_evb_tt.lib``               374 kB     the same at tt
``mg_evb_ff.lib``               374 kB     the same at ff
``mg_evb_ss.spef``              98.5 MB    ``signoff``'s extraction with the
                                           maximum RC rules, copied
``mg_evb_tt.spef``              97.4 MB    the same with the nominal rules
``mg_evb_ff.spef``              96.3 MB    the same with the minimum rules
``constraints/``                3 files    func, shift and capture constraints
=============================== ========== ==========================================

Three faults of the earlier views were found and fixed. ``write_timing_model``
gave ``VPWR`` and ``VGND`` as signal inputs of the model. The abstract
obstructed met5 over the whole outline, on top of the supply pins. The
functional constraints' ``buf_4`` driving cell stayed ahead of the sharp
input edge that the views script sets, because OpenSTA ranks a driving cell
above ``set_input_transition``, and gave ``clk_core`` 66 ps of slew at its
pin. The views script now reads the constraints without it.

Loads
-----

================= ========== ===============================================
View              Tool       Result on R22
================= ========== ===============================================
LEF               OpenROAD   Class BLOCK, 2719.06 x 2268.48 µm. Every pin on
                             the edge and layer of its plan. ``VPWR`` and
                             ``VGND`` with 83 met5 shapes each and none on
                             another layer. li1 to met4 obstructed, met5
                             open.
LEF in a top      OpenROAD   Placed as a macro, with 503 top ports each
                             facing its pin. Global and detailed routing
                             with 0 violations, and 503 of 503 pins reached
                             by a connected wire.
Models ss, tt, ff OpenROAD   503 signal pins each, as in the LEF and with
                             the same directions, and the supply pins as
                             ``pg_pin``. 213 clock-to-output, 275 setup and
                             240 hold timing groups each, and an arc for
                             every bit of the four compared buses.
GDS               KLayout    One top cell ``mg_evb``, whose bounding box and
                             placement boundary match the LEF SIZE from the
                             origin. No empty cell, 8 SRAM layouts. All 505
                             LEF pins lie under a GDS pin shape with a label
                             inside, and no met5 lies outside the supply
                             pins.
Netlist, plain    OpenSTA    Linked without warning. 77,614 instances, 8
                             SRAMs, 503 ports.
Netlist, supply   OpenSTA    Linked without warning. 77,614 instances, 505
                             ports.
SPEF ss, tt, ff   OpenSTA    Read without warning. 1,364 drivers unannotated
                             at each corner, none with a load.
Constraints       OpenSTA    func at ss, tt and ff, shift and capture at ss,
                             each read without warning.
================= ========== ===============================================

The unannotated drivers are those whose net has no load, so the router drew
no wire. They are 1,044 ``clkload`` cells of the tree, 256 ``dout0`` pins of
the SRAMs, 53 tie cells and the 11 unread ``reg_wdata`` inputs.

The sessions of the netlist check report the worst slack of each mode. They
agree with ``signoff``'s figures for R22 to within 1 ps (capture setup
+0.879 ns there) and carry its shift hold miss.

============ ====== ============= ============
Mode         Corner Setup WNS     Hold WNS
============ ====== ============= ============
func         ss     +0.939 ns     +0.257 ns
func         tt     +3.437 ns     +0.030 ns
func         ff     +4.396 ns     +0.021 ns
shift        ss     +7.697 ns     -0.441 ns
capture      ss     +0.878 ns     +0.221 ns
============ ====== ============= ============

Arc comparison at ss
--------------------

Each arc of the slow model was timed in OpenSTA through a top that holds the
model, with 20 fF on every output as the interface budgets give. The block's
own value was timed on the plain netlist with the ss SPEF and the functional
constraints, under the conditions of the views script, which are propagated
clocks without source latency, a sharp input edge and no derate. The table gives
the worst value over the bits and both data edges, and the largest
difference of one bit and edge.

================= ================ ==== ========= ========= ========== =========
Pins              Arc              Bits Model     Block     Largest    Tolerance
                                                            difference
================= ================ ==== ========= ========= ========== =========
``out_data``      clock-to-output  64   7.455 ns  7.459 ns  -0.008 ns  0.030 ns
``evt_wire_data`` setup            48   -1.336 ns -1.336 ns 0.000 ns   0.001 ns
``bm_in_data``    setup            96   -0.946 ns -0.946 ns 0.000 ns   0.001 ns
``bm_out_data``   clock-to-output  96   8.006 ns  8.007 ns  -0.008 ns  0.030 ns
================= ================ ==== ========= ========= ========== =========

The model keeps each setup margin as one number, so the setup arcs agree to
the rounding of its five decimals. A clock-to-output arc is the output
driver's table along the load, at the slew that the driver saw in the block,
while the block times the extracted output net with the driver's effective
load. 30 ps is allowed for that. The clock insertion is inside the arcs, and
a model written on ideal clocks (the arcs bad case) differs from the block
by 3.9 to 4.4 ns.

Bad cases
---------

============================== ================================== =========================================
Check                          Bad input                          Rejected because
============================== ================================== =========================================
LEF and models                 ``evt_wire_data[0]`` moved to met4 the pin is off its planned layer, and
                                                                  routing stopped at DRT-1231
LEF and models                 ss model without the               1 bit of ``out_data`` lacks its
                               ``out_data[5]`` pin group          clock-to-output arc
GDS                            SRAM cell emptied                  1 cell is empty
Netlist and SPEF               ss SPEF without the                the net at ``eco_output_out_data_0/X``
                               ``out_data[0]`` net                has a load and no parasitics
Arcs                           ss model written on ideal clocks   all four arcs differ, by up to 4.397 ns
============================== ================================== =========================================

Not checked
-----------

* The pin order within an edge. Every pin is on the edge and layer of the
  interface and register map (section Pin order), and the runs that the
  flow places itself are in order. These are ``bm_in_*`` and ``bm_out_*``
  in bit order, and ``out_valid``, ``out_ready`` and ``out_data`` from south
  to north. The pin placer orders the rest of each edge, and 73 pins of the
  west edge, 10 of the south and 64 of the north stand before the pin
  ahead of them in the document's order. The check lists these and does
  not fail on them.
* The hold arcs of the models, and the tt and ff arcs against the block.
* The supply netlist past its link. No LVS was run on the views.
* The constraint files source ``/opt/signoff/sdc.tcl`` for the mean clock
  arrival, and the netlists need the run-time SRAM views of
  build/flow/views. Neither is in build/handoff.
* The models leave out the functional constraints' derates, as
  ``write_timing_model`` sets them aside, so the SRAM's typical-only view
  goes into them without its 10%. None of the four compared arcs passes
  through an SRAM.
