==========================================
mg_evb block specification
==========================================

.. sectnum::

Design
======

``mg_evb`` builds neutron events for four boron-10 multi-grid detector
modules. Wire and grid hits arrive on two 48-bit streams in the facility
clock domain ``clk_evt`` (88.0525 MHz). Ingest refers each hit to its neutron
pulse and passes it through an asynchronous FIFO into the core clock domain
``clk_core`` (75 MHz). A router steers every hit to the engine of its module.
Each of the four engines buffers its wire and grid hits in two 512x32 SRAMs,
collects a coincidence window, picks the highest-amplitude wire and grid,
classifies the cluster and stamps time of flight and voxel number. A packer
merges the engines onto one 64-bit event stream. The block also carries the
96-bit beam-monitor bus and its valid bit from south to north through exactly
two register stages, and holds a register port and two on-chip clock
controllers for at-speed test.

The ports, the event word, the register map and the outcome of requests that
meet are given in the interface document (mg_evb interface and register
map). This document gives the design behind them.

The block is implemented flat as one level. It needs to sustain one wire hit
and one grid hit every two core cycles, in clusters of two wires and two
grids spread over the modules, without overflow.

Units and pipeline
==================

The units are listed in data-flow order in the next table.

================ ========= ====================================================
Unit             Clock     Function
================ ========= ====================================================
evb_ingest       clk_evt   Input register, pulse selection, time of flight
evb_hit_fifo     both      16-entry asynchronous FIFO, Gray pointers
evb_router       clk_core  Steers hits to engines, counts discarded hits
evb_engine       clk_core  Two SRAM buffers, window, trees, classifier, stamper
evb_packer       clk_core  Round robin over the engines, output register
evb_regport      clk_core  Register handshake, configuration, counters
evb_passthrough  clk_core  Two register stages for 97 bits
evb_occ          both      On-chip clock controller of one domain
================ ========= ====================================================

Ingest
------

Ingest has one pipeline a stream and a shared pulse register. Stage 1
registers the hit. Stage 2 computes both differences (*t* - *P*) and
(*t* - *Q*) modulo 2^27, selects the pulse and checks the valid bit and the
time-of-flight range. Stage 3 writes the FIFO. The pipeline never stalls:
ready is taken from the FIFO's free space, with room for the hits in
flight. The FIFO word is 54 bits: a discard code (2 bits), module, channel,
amplitude, pulse number (8 bits) and time of flight (23 bits). Discarded hits
travel with their code so that every counter lives in the core domain.

Hit FIFOs and resets
--------------------

Each hit FIFO holds 16 entries in flops, with Gray-coded pointers that cross
through two-stage synchronizer wrappers. A reset of one domain alone never
moves a pointer, so the other side never decodes a pointer that jumped.

Ingest, the pulse registers and the FIFOs have no asynchronous clear. Each
reset state reaches the registers that outlive the reset through a
two-stage synchronizer (``evb_reset_control``), so no such register samples
a signal that changes between clock edges, and no two capture points can
resolve one reset edge differently. The port's ready is the FIFO's ready
register gated by reset synchronizers of both pins in ``clk_evt``, so it
falls with either pin at once. The ready register and the ingest run state
follow at a clock edge, and a hit taken inside in between is dropped at the
FIFO write without a count. A hit taken at edge *E* is written at *E* + 2,
and the run state is low there whenever the port refused a transfer at
*E*, because the source samples ready at the port's clock edge, about one
clock insertion delay (4 ns) before the internal synchronizer samples the
pin.

* During a ``clk_evt`` reset, writes stop and ready is low. The FIFO keeps
  its contents and the pulse number, and the core side keeps reading them.
* During a ``clk_core`` reset, the read pointer is loaded with the
  synchronized write pointer in every cycle (the read side follows), and the
  FIFO reports itself empty, which empties it. The read side follows while
  the ``rst_core_n`` pin, synchronized in ``clk_core``, is low, so it stops
  following within three core edges of the reset's end, before ready can
  rise on the fifth ``clk_evt`` edge.

Only the ``clk_evt`` side decides to clear the pointers. A request register
sets when both run states show reset, and holds until both domains run again
and the core side has answered. The request crosses to ``clk_core`` through
two stages, where the read side follows while it sees it, and the answer
returns through two more. The pointer clear lasts from the answer's return
until the request drops, while the read side follows. It holds the write
pointer at 0, and ready stays low until the request has dropped. The pulse
number and its Gray copy are set to 0 in every ``clk_evt`` cycle in which
both run states show reset, so no strobe meets the clear. It can last for
about five ``clk_evt`` edges beyond the later reset, and every strobe taken
after the ``clk_evt`` reset counts from 0. No gate of the two reset pins
drives a clear, so resets that meet at any phase cannot give a runt, and the
two sides never disagree on a clear. The read pointer is kept in Gray code
only, so a pop that a core reset changes just before an edge moves one flop
and never gives a mixed value. The pulse number's Gray copy steps once per
strobe and crosses to ``clk_core`` for the engines (section Router); it
jumps to 0 only with the number, while a core reset has just emptied the
router and engines.

Router
------

The router pops one hit a stream per cycle. Hits with a discard code are
counted and dropped. Other hits are registered and offered to the engine of
their module, and the stream waits while that engine is not ready. The
router shows every engine, for each stream, whether a hit is waiting in the
FIFO or the router register, and the key of the last hit that reached the
router register. The register keeps that hit after it leaves, so the key
stays shown until a later hit replaces it. An engine uses the key to end a
window on a stream that has nothing for it, and to open a window on one
stream. A kept key is withdrawn while the ``clk_evt`` domain is in reset and
once the current pulse number, carried into ``clk_core`` in Gray code, is
128 to 191 pulses ahead of the key's, because the signed 8-bit pulse
comparison fails beyond 127. It stays withdrawn until the next hit.

Engine
------

Each engine has a write side, a read side and a window controller for each
stream, two comparison trees, a classifier, a stamper and a 4-entry event
FIFO.

SRAM words
~~~~~~~~~~

Each stream's SRAM is a 512-entry circular buffer, written on port 0 and
read on port 1. It holds hit words and coarse markers, shown in the next
table. Before the first hit whose pulse number or coarse time (time of
flight bits 22:12) differs from the last one written, the write side writes
a marker with both. After a reset the first hit always gets a marker.

============ ==================== ============ ==============================
Hit word                          Marker word
--------------------------------- -------------------------------------------
Bits         Field                Bits         Field
============ ==================== ============ ==============================
31           0                    31           1
30:24        channel              30:19        0
23:12        amplitude            18:11        pulse number
11:0         time of flight 11:0  10:0         time of flight 22:12
============ ==================== ============ ==============================

A buffer's ready to the router is high while at most 508 of its 512 entries
are used, so a hit and its marker always fit, and it is low for the cycle in
which a marker is written ahead of its hit. Space for one or two words is
reserved when a hit is accepted and returned one cycle after each read. A
read is issued only for an entry written in an earlier cycle.

Read side
~~~~~~~~~

The SRAM gives read data after the falling edge of its clock, and the data
is valid only until shortly after the next rising edge. The read side
registers it at that rising edge in a head register placed against the
macro's data pins. The head register loads only in the cycle after a read
and holds otherwise. A marker in the head updates the stream's coarse time
and pulse and is consumed in one cycle. The head register's clock must not
arrive later than the macro's ``clk1`` by more than the macro's output hold
time less the register's hold time. This is checked on the final layout.

Window controller
~~~~~~~~~~~~~~~~~

The controller follows the rules of the interface document (section 4.2).
It loads at most one hit a stream per cycle into the window registers, which
are double-buffered, so a window loads while the previous one is compared.
The wait counter restarts when a word reaches either buffer and when a
window opens or closes, and it counts only while the awaited stream has
nothing waiting in the engine, the router or the FIFO. Outside a window a
stream is awaited when it has no hit at its head while the other stream has
one, and inside a window whenever it has no hit at its head. A window with
one stream only therefore takes about twice ``EMPTY_WAIT`` to open and close
when nothing else arrives. The window end is computed in two halves over the
opening cycle and the next, and the router's key is registered before it is
compared, so the rules of the interface document are applied one or two
cycles late. The key that ends a stream's part or clears the other stream
need not fall in the cycle in which the window loads, because the router
keeps it. This is safe because a key once seen stays valid evidence: no
hit of that stream that is older than the key can still arrive.

While one stream carries hits without a pause and the other carries none,
the wait keeps restarting, so a window opens only when that stream pauses
or its buffer fills.

Engines that feed on different streams can wait on each other. An engine
whose buffer holds more than 508 entries reports itself starved while its
window neither opens, takes a head nor closes, and is not held by its
output. Where each stream's router register waits for a starved engine,
each engine waits for a key that only the other's progress can move. The
router then flags a deadlock, and an engine that holds one stream in a full
buffer takes the other stream as quiet. Its wait runs out after
``EMPTY_WAIT``, it opens or closes a window on one stream, and the held
stream moves again. Such windows are exact when the engines involved have no
waiting hits of the stream that they wait for. Otherwise a skew of more than
one buffer (about 500 hits of one module) between the streams can end a
stream's part early, and its later hits are counted in ``WINDOW_LATE``. An
engine held by its output is never starved, so the hits that it holds at the
router keep that stream busy for every other engine.

Comparison and classification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each comparison tree finds the highest and the second-highest amplitude of
one stream's loaded hits in one pipeline stage per level of a binary tree
(three at ``WINDOW_DEPTH`` = 8, four above it). The classifier applies
the share test, and the stamper computes the voxel number with one 7 x 8
multiply and one 21-bit add in two stages. Events enter the engine's event
FIFO. An entry is reserved when a window closes, so the window controller
stops closing windows while the event FIFO and the windows still in the
pipeline would fill it.

Packer and register port
------------------------

The packer takes one event per cycle from the engines in round-robin order
into its output register. The register port synchronizes ``reg_req`` into
``clk_core`` through two stages, decodes the address, and returns
``reg_ack`` from a register. ``reg_rdata`` is registered and changes only
when a read is served or a core reset clears it.

Clocks and modes
================

The three clocks are listed in the next table. Hold uncertainty is 0.05 ns
on every clock.

=========== ====================== ========== ==================== =========================
Clock       Source                 Period     Setup uncertainty    Registers
=========== ====================== ========== ==================== =========================
clk_core    chip PLL               13.333 ns  0.40 ns              engines, SRAMs, router,
                                                                   packer, registers,
                                                                   pass-through
clk_evt     facility receiver      11.356 ns  0.35 ns              ingest, FIFO write sides
clk_shift   test pin               40 ns      0.40 ns              every scan flop in shift
=========== ====================== ========== ==================== =========================

Clock controllers
-----------------

Each fast domain has its own controller (``u_occ_core``, ``u_occ_evt``). Its
output passes, in order, through an integrated clock gate on the functional
clock, a multiplexer on ``scan_en`` that selects ``clk_shift`` when high, and
a multiplexer on ``test_mode`` that selects the functional clock when low.
With ``test_mode`` low the domain clock is the functional clock through one
multiplexer, whatever the controller's flops hold.

The sequencer is clocked by the functional clock. It synchronizes
``scan_en`` through two stages, waits 4 cycles after it falls, opens the
clock gate for exactly two cycles if ``test_capture_sel`` selects its domain,
and stays idle until ``scan_en`` rises again. Its flops are not scanned and
are cleared asynchronously while ``test_mode`` is low. The shift
multiplexer switches only while both of its inputs are low, because
``clk_shift`` is low whenever ``scan_en`` changes and the clock gate is
closed outside the two pulses, so neither switch makes a runt.

Reset synchronizers
-------------------

Each domain's reset comes from a synchronizer wrapper with two stages. While
``test_mode`` is high the wrapper passes the reset pin through a
multiplexer, so data shifted through the synchronizer flops never reaches the
asynchronous clears. In test mode the pins also clear the run-state
synchronizers and the pointer-clear request directly, because a capture
clocks one domain only and the request's handshake needs both.

Clock gating
------------

Register banks with a common load enable are clocked through the kit's
integrated clock gate with a test enable (``sky130_fd_sc_hd__sdlclkp``)
behind a wrapper. Every such gate's test enable is driven by ``scan_en``, so
every flop is clocked in shift. The clock controllers' own pulse gates have
no test enable, because they must stay closed while ``clk_shift`` runs.

Memories
========

SRAM macro
----------

Each stream buffer is one ``sky130_sram_2kbyte_1rw1r_32x512_8`` macro of the
kit, with 512 words of 32 bits. Port 0 only writes (``web0`` tied low,
``wmask0`` tied high) and port 1 only reads. Both clock pins are driven by
``clk_core``. The LEF gives a size of 683.10 µm by 416.54 µm (284,538 µm²),
and the eight macros cover 2,276,308 µm².

The whole macro is an obstruction on met1 to met4, and no signal crosses it.
The supply pins ``vccd1`` and ``vssd1`` are full-height met4 stripes along
the west and east sides, joined by met3 rings along the north and south
sides. Met5 is free over the macro and carries the supply straps
that reach the met4 stripes (section 7).

The signal pins lie on the edges given in the next table for the unrotated
macro (R0), with positions measured from its lower-left corner. The read-port
pins are gathered within 91 µm of the east edge.

============================== ===== ========= ==================================
Pins                           Layer Edge      Position
============================== ===== ========= ==================================
``din0[31:0]``                 met4  south     x = 115.6 to 296.2 µm
``wmask0[3:0]``                met4  south     x = 91.1 to 109.2 µm
``addr0[1:0]``                 met4  south     x = 80.2 to 86.1 µm
``addr0[8:2]``                 met3  west      y = 140.8 to 184.7 µm
``clk0``, ``csb0``, ``web0``   met3  west      y = 40.1 to 50.0 µm
``addr1[6:2]``                 met3  east      y = 68.0 to 96.9 µm
``csb1``                       met3  east      y = 395.8 µm
``addr1[1:0]``                 met4  north     x = 592.3 to 598.8 µm
``addr1[8:7]``                 met4  south     x = 616.1 to 617.1 µm
``clk1``                       met4  north     x = 654.2 µm
``dout1[31:0]``                met4  north     x = 143.5 to 530.8 µm
``dout0[31:0]``                met4  south     x = 141.4 to 530.1 µm, unused
============================== ===== ========= ==================================

Liberty view
------------

The kit provides one Liberty view of the macro, at the typical corner
(1.8 V, 25 C). The figures that the design depends on are listed in the next
table.

============================================ ======================= =================================
Figure                                       Pins                    Value
============================================ ======================= =================================
Clock to output, from the falling edge       ``clk1`` to ``dout1``   0.383 ns at 1.7 fF, 0.529 ns at
                                                                     27.6 fF
Maximum load                                 ``dout1``               27.6 fF
Setup to the rising edge                     ``addr1``, ``csb1``     0.103 ns
Hold after the rising edge                   ``addr1``, ``csb1``     -0.056 ns
Minimum pulse width, high and low            ``clk0``, ``clk1``      0.978 ns
Minimum period                               ``clk0``, ``clk1``      1.956 ns
Maximum input transition                     ``addr0``, ``addr1``,   0.04 ns
                                             ``wmask0``
Internal energy per clock edge               ``clk0``, ``clk1``      13.8 pJ each
Leakage                                                              0.018 mW
============================================ ======================= =================================

Port 0 has the same setup and hold figures as port 1. Because the view is
typical only, the constraints derate the macro by 10% at all corners, against
5% on the standard cells. The real delay of the macro at ss is not known and
can exceed the derated figure. All results in this document that rest on
this view are therefore estimates.

The view has no output hold time for ``dout1``. With its only arc launching
the data at the falling edge, the timer sees half a period of hold slack at
the head register, although the data is valid only until shortly after the
next rising edge. The margin that the design keeps is derived in
section 9.7.

The internal energy gives about 4.1 mW per macro at 75 MHz with both clock
pins running. The IR-drop analysis takes 6 mW per macro instead (section 7).

No cell of the kit meets the 0.04 ns input transition on a routed net at ss
(``sky130_fd_sc_hd__buf_8`` and ``sky130_fd_sc_hd__buf_16`` reach about
0.045 ns into 9 fF), and the view's setup and hold tables end at the same
0.04 ns. The block therefore holds every data and control input of the
macro (``din0``, ``wmask0``, ``addr0``, ``addr1``, ``csb0``, ``web0`` and
``csb1``) to the tightest transition that a driver in the SRAM field can
meet at ss, derived in the next table. The pins lie on the macro's edges
behind a 10 µm keep-out, so the nearest cell row is within about 15 µm of
wire, and that row also holds the head registers and the other port's
drivers, so a driver can stand up to 50 µm away. The loads count the pin
(6.9 fF) and met3 wire at 0.21 fF/µm, and the transitions are the rising
ones of the ss Liberty view at an input transition of 0.08 ns.

================================================ ========= ==============
Driver and distance to the pin                   Load      Transition, ss
================================================ ========= ==============
``buf_4`` in the nearest row, 15 µm              10 fF     0.08 ns
``buf_2`` in the nearest row, 15 µm              10 fF     0.10 ns
``sdfxtp_1`` register in the nearest row, 15 µm  10 fF     0.17 ns
``buf_4``, 50 µm                                 18 fF     0.11 ns
``buf_2``, 50 µm                                 18 fF     0.15 ns
================================================ ========= ==============

The limit is 0.2 ns, five times the end of the view's tables. It is met by
a ``buf_2`` up to 50 µm from the pin, with 0.05 ns left for the via
resistance that the extraction adds, and not by a register more than about
25 µm away, so the repair places a buffer against the macro for each such
pin. OpenSTA takes a transition limit in the constraints only on clocks,
ports and designs, so the run-time copy of the Liberty view carries the
limit on those pins, and the flow's repair and the sign-off both read it
there. The setup and hold figures at those pins are still read beyond the
tables and are estimates. The LEF has no antenna figures, so the flow must
give antenna repair a gate area for each input pin of the macro.

Read path to the head register
------------------------------

Port 1 launches its data at the falling edge of ``clk1``, and the head
register captures it at the next rising edge. The next table gives this
half-period path at ss, with the head register clocked together with
``clk1``.

==================================================================== ==========
Item                                                                 Time
==================================================================== ==========
Falling edge of ``clk1``                                             6.667 ns
Clock to output at full load, derated by 10%                         0.582 ns
Wire to the head register, placed against the pins                   0.10 ns
Arrival                                                              7.35 ns
Rising edge less uncertainty (0.40 ns), clock derate (0.10 ns)       12.33 ns
and setup (0.50 ns)
Slack (estimate)                                                     5.0 ns
==================================================================== ==========

The path still holds if the macro is about nine times slower than its
typical figure.

The maximum load of ``dout1`` (27.6 fF) is a ``max_capacitance`` on the
view's output buses, which the flow's timer does not apply to the bits, so
the flow's repair never sees it (run R25: ``dout1[29]`` of the engine 0 wire
SRAM at 28.24 fF, 23.2 fF of it wire to three head registers, and the only
pin over a limit at sign-off). The ECO stage therefore puts a ``buf_4``
beside each SRAM output whose net holds over 90% of the limit on the
extracted wires. The buffer adds about 0.2 ns to this path at ss, against
the 5.0 ns above, and moves the data further from the hold edge of
section 9.7.

Timing budgets
==============

Method
------

Budgets are set at the slow corner (ss, 1.60 V, 100 C) from the rounded
figures in the next table. They are read from the kit's
``sky130_fd_sc_hd__ss_100C_1v60`` Liberty at an input transition of 0.15 to
0.2 ns and a load of 5 to 8 fF.

================================== ========================== ==============
Figure                             Cell                       Value
================================== ========================== ==============
Clock to output                    ``sdfxtp_1``               0.75 ns
Setup of the data pin              ``sdfxtp_1``               0.50 ns
Setup of the scan data pin         ``sdfxtp_1``               0.56 ns
Full adder, carry (sum)            ``fa_1``                   1.0 ns (1.2 ns)
2:1 multiplexer                    ``mux2_1``                 0.8 ns
One gate level with local wire     ``nand2_1``, ``a21oi_1``   0.35 ns
Repeated wire on met3 or met4      ``buf_8`` every 0.5 mm     0.7 ns per mm
================================== ========================== ==============

Every data path is derated late by 5%. The launch and capture clocks of one
stage part only in the last buffers of the tree, and 5% on about 1 ns of
separate tree at each end is allowed as 0.10 ns. A stage between registers,
with period *T* and setup uncertainty *U*, then leaves a budget *L* for logic
and wire::

    L = (T - U - 0.10 ns - t_setup) / 1.05 - t_clock_to_output

The budget of each clock and the logic depth that the RTL is written for are
given in the next table. A full adder counts as three gate levels and a
multiplexer as two. Sums and comparisons wider than 8 bits use a lookahead
carry of about 2 log2(*n*) + 2 levels for *n* bits. The depth limit takes
about two thirds of *L*, and the rest is kept for long wires, fanout and
repair.

=========== =========== ========= ========= ==================== =========
Clock       *T*         *U*       *L*       Levels per stage     Reserve
=========== =========== ========= ========= ==================== =========
clk_core    13.333 ns   0.40 ns   11.0 ns   20 (7.0 ns)          4.0 ns
clk_evt     11.356 ns   0.35 ns   9.1 ns    16 (5.6 ns)          3.5 ns
=========== =========== ========= ========= ==================== =========

A stage that ends on an SRAM input has the setup of the macro (0.11 ns
derated) in place of the flop setup, which gives 11.3 ns.

Pipeline stages
---------------

The stages of each pipeline are listed in the next table, with their logic
depth and an estimate of their delay against the budget of section 5.1.
Paths that cross between ``clk_evt`` and ``clk_core`` are bounded by a
maximum delay of 11.356 ns that ignores clock latency. This keeps the bits of
a Gray pointer within one write period of each other and lets FIFO data
settle before its pointer is seen.

.. list-table::
   :header-rows: 1
   :widths: 16 44 8 10 10

   * - Pipeline
     - Stage content
     - Levels
     - Estimate
     - Budget
   * - Ingest
     - Stage 1, input register from the pins
     - port
     - 1.0 ns
     - section 5.3
   * - Ingest
     - Stage 2, two 27-bit differences, pulse selection, valid and range
       checks
     - 16
     - 5.6 ns
     - 9.1 ns
   * - Ingest
     - Stage 3, FIFO entry enables and data fanout, free count and ready
     - 15
     - 5.3 ns
     - 9.1 ns
   * - FIFO crossing
     - Gray pointer bit to the first synchronizer stage
     - 0
     - 0.5 ns
     - 11.356 ns
   * - FIFO crossing
     - FIFO entry through the 16:1 read multiplexer to the router register
     - 8
     - 3.3 ns
     - 11.356 ns
   * - Router
     - Empty test, read multiplexer, discard decode, engine ready select,
       pop
     - 19
     - 6.7 ns
     - 11.0 ns
   * - Router
     - Router register to the engine input register, up to 2.5 mm
     - 0
     - 1.8 ns
     - 11.0 ns
   * - Router
     - Engine ready and waiting flags back to the router, registered at both
       ends, up to 2.5 mm
     - 0
     - 1.8 ns
     - 11.0 ns
   * - Engine write side
     - Marker test, word select and write address to port 0
     - 10
     - 3.5 ns
     - 11.3 ns
   * - Engine read side
     - Next read address and ``csb1`` from the window controller
     - 13
     - 4.6 ns
     - 11.3 ns
   * - Engine read side
     - ``dout1`` to the head register, half a period
     - 0
     - 0.7 ns
     - section 4.3
   * - Window
     - Key comparison (23-bit and signed 8-bit), head class, slot and clock
       gate enables
     - 17
     - 6.0 ns
     - 11.0 ns
   * - Comparison tree
     - Stage 1, 12-bit comparison, load-order rule, select
     - 13
     - 4.6 ns
     - 11.0 ns
   * - Comparison tree
     - Stages 2 and 3, two 12-bit comparisons, top two of four
     - 15
     - 5.3 ns
     - 11.0 ns
   * - Classifier
     - Share test as a carry-save sum with a lookahead sign, adjacency test
       in parallel
     - 20
     - 7.0 ns
     - 11.0 ns
   * - Stamper
     - Stage 1, 7 x 8 product as a carry-save pair, event decision
     - 13
     - 4.6 ns
     - 11.0 ns
   * - Stamper
     - Stage 2, sum with ``MODULE_BASE`` and the grid channel, 21-bit
       lookahead, event word
     - 18
     - 6.3 ns
     - 11.0 ns
   * - Packer
     - Round-robin grant, 4:1 select of 64 bits, load enable, up to 1 mm
       from the event FIFOs
     - 10
     - 4.2 ns
     - 11.0 ns
   * - Register port
     - Address decode and read select into ``reg_rdata``
     - 13
     - 4.6 ns
     - 11.0 ns
   * - Register port
     - Increment pulses from the engines, registered at both ends, up to
       2.3 mm
     - 0
     - 1.6 ns
     - 11.0 ns
   * - Register port
     - Count of up to eight increments in one cycle
     - 9
     - 3.2 ns
     - 11.0 ns
   * - Register port
     - 32-bit counter add and clear
     - 14
     - 4.9 ns
     - 11.0 ns
   * - Pass-through
     - Pins to stage 1 at the south edge
     - port
     - 0.5 ns
     - section 5.3
   * - Pass-through
     - Stage 1 to stage 2 over the central channel, 2.25 mm
     - 0
     - 1.6 ns
     - 11.0 ns
   * - Pass-through
     - Stage 2 to the pins at the north edge
     - port
     - 0.5 ns
     - section 5.3

The classifier is the deepest stage, at the limit of 20 levels. The
pass-through leaves 13.333 - 7.3 = 6.033 ns of the period to its first stage
and 13.333 - 6.0 = 7.333 ns to its last, and both are short paths at the
pins. Its middle stage has a whole period for 2.25 mm of wire.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers. A port
register may be clocked up to 2% of the period away from that mean, and this
allowance *s* replaces the 0.10 ns clock derate. With the external delay *d*
of the interface document (mg_evb interface and register map, section 2.2),
the budget inside the block for the buffer and wire between the pin and the
port register is::

    input:   L = (T - d - U - s - t_setup) / 1.05
    output:  L = (T - d - U - s) / 1.05 - t_clock_to_output

The budgets of the port groups are given in the next table.

=================================== =========== ======== ======== ========== ==========
Ports                               Clock       *d*      *s*      *L*        Estimate
=================================== =========== ======== ======== ========== ==========
``evt_*`` inputs                    clk_evt     4.5 ns   0.23 ns  5.50 ns    1.0 ns
``evt_wire_ready``,                 clk_evt     4.5 ns   0.23 ns  5.23 ns    1.0 ns
``evt_grid_ready``
``out_valid``, ``out_data``         clk_core    6.7 ns   0.27 ns  4.93 ns    1.0 ns
``out_ready``                       clk_core    6.7 ns   0.27 ns  5.20 ns    2.5 ns
``bm_in_valid``, ``bm_in_data``     clk_core    7.3 ns   0.27 ns  4.63 ns    0.5 ns
``bm_out_valid``, ``bm_out_data``   clk_core    6.0 ns   0.27 ns  5.60 ns    0.5 ns
``scan_in``                         clk_shift   20 ns    0.80 ns  17.4 ns    2.0 ns
``scan_out``                        clk_shift   20 ns    0.80 ns  17.1 ns    2.0 ns
=================================== =========== ======== ======== ========== ==========

The estimate for ``out_ready`` includes the load enable of the 65 output
flops. The ``reg_*`` ports have no clock. Each path between one of them and
its register is held to 11.356 ns, against an estimate of 1.5 ns from the
north strip. In shift the other ports have the same 20 ns budget as the scan
ports. An input with a minimum delay of 0 ns can need a delay cell at ff
where its register is clocked after the mean, and hold repair adds it.

Floorplan
=========

Outline
-------

The outline is set by a starting utilization of 45%, counted as the flow
counts it (standard-cell area plus the area of the eight SRAMs, over the
core area). The core has an aspect of 1.2:1, with its long sides north and
south. The floorplan script computes it from the synthesized netlist::

    A_core = (A_cells + 8 x A_sram) / 0.45
    H_core = sqrt(A_core / 1.2)
    W_core = 1.2 x H_core

The core is rounded to the site grid (0.46 µm by 2.72 µm), and the die adds a
margin of 12 sites on the west and east sides and 2 rows on the north and
south sides. The outline of the synthesis at ``WINDOW_DEPTH`` = 6 (run R04) is
given in the next table.

========================================== ===================================
Quantity                                   Value
========================================== ===================================
Standard cells, 56,882 after synthesis     473,470 µm²
SRAM area, 8 x 284,538 µm²                 2,276,308 µm²
Core, width by height                      2,708.02 µm by 2,257.60 µm
Core area                                  6,113,626 µm² (45.0%)
Die, width by height                       2,719.06 µm by 2,268.48 µm (1.199:1)
========================================== ===================================

The plan's first estimate (34,000 cells at about 13.5 µm², a core of
2,700 µm by 2,250 µm) lies within 0.5% of this outline, because the cells
that synthesis adds beyond the estimate are small.

RTL freeze
----------

The outline is fixed at commit a5c30d4 from the RTL of commit b98bb69,
whose figures are given in the next table. The RTL has changed since within
that outline, each change for a fault in the design review (section Faults
found after release 1.1.1); the current synthesized size is in the README
(section Targets and results). The flow takes the core size from
``FIXED_CORE_SIZE`` instead of computing it, and the die outline is a limit
of the block. After the freeze an RTL change needs a reason from a report, a
review or a failing test.

========================================== ===================================
Frozen figure                              Value
========================================== ===================================
Synthesized standard-cell area             473,470 µm² (56,882 cells)
SRAM area                                  2,276,308 µm² (8 macros)
Core                                       2,708.02 µm by 2,257.60 µm
Die width                                  2,719.06 µm
Die height                                 2,268.48 µm
Die area                                   6,168,133 µm² (aspect 1.199:1)
========================================== ===================================

SRAM field
----------

The eight SRAMs form a field of two columns and four rows, one row for each
engine, with engine 0 in the south. The wire SRAMs stand in the west column
in R0, and the grid SRAMs in the east column mirrored (MY), so that the
read-port pins of both face the central channel. The floorplan script finds
the macros by master name, takes the engine and stream from each instance
name, and places them as follows:

* the field, two macros and a central channel of 400 µm, is centred in the
  core width;
* the five gaps above, between and below the rows are equal, (core height -
  4 x 416.54 µm) / 5;
* each macro's top edge is moved to 0.4 µm above a multiple of 6.9 µm, the
  global router's cell pitch. The macro's obstructions end 0.62 µm inside
  its outline, so none reaches the row of routing cells above the macro. At
  0.8 µm they did, and global routing did not converge (run R09).

With the outline fixed at RTL freeze this gives the dimensions in the next
table.

=========================== ========================================== ============
Dimension                   Composition                                Value
=========================== ========================================== ============
Field width                 2 x 683.10 µm + central channel 400 µm     1,766.2 µm
West and east columns       (2,708.02 - 1,766.2) / 2                   about 471 µm
Gap between rows            (2,257.60 - 4 x 416.54) / 5                about 118 µm
=========================== ========================================== ============

Every gap is above the 60 µm minimum, and the script stops with an error if
a smaller outline would break it. Each macro has a placement halo of 10 µm.
Soft placement blockages, 20 µm deep, cover the mouths of the central
channel at the top and bottom of each row and the mouths of each gap between
rows on the west and east columns, to keep column logic out of them.

The macro positions are given in the next table as the lower-left corners
of the placed macros, in die coordinates.

======== ======== =============== ============ ============
Engine   Stream   Orientation     x            y
======== ======== =============== ============ ============
0        wire     R0              476.56 µm    122.06 µm
0        grid     MY              1,559.66 µm  122.06 µm
1        wire     R0              476.56 µm    660.26 µm
1        grid     MY              1,559.66 µm  660.26 µm
2        wire     R0              476.56 µm    1,191.56 µm
2        grid     MY              1,559.66 µm  1,191.56 µm
3        wire     R0              476.56 µm    1,729.76 µm
3        grid     MY              1,559.66 µm  1,729.76 µm
======== ======== =============== ============ ============

In these orientations the pin groups of the macros face the regions given in
the next table.

============================================= ======================= =======================
Pins                                          Wire SRAM (R0)          Grid SRAM (MY)
============================================= ======================= =======================
``din0``, ``wmask0``, ``addr0[1:0]``          write channel below     write channel below
``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``  west column             east column
``addr1``, ``csb1``                           central channel         central channel
``clk1``                                      north, 29 µm from the   north, 29 µm from the
                                              central channel         central channel
``dout1``                                     read channel above      read channel above
============================================= ======================= =======================

In die coordinates the write data pins span x = 592.1 to 772.7 µm on the wire
SRAMs and x = 1,946.5 to 2,127.1 µm on the grid SRAMs. The read data pins
span x = 620.0 to 1,007.3 µm and x = 1,711.9 to 2,099.2 µm.

Regions
-------

The logic is placed in the regions listed in the next table, in die
coordinates.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Extent
     - Contents
   * - West column
     - x = 5.5 to 476.6 µm
     - Ingest, hit FIFOs, ``u_occ_evt`` by the ``clk_evt`` pin, router
   * - East column
     - x = 2,242.8 to 2,713.5 µm
     - Event FIFO of each engine beside its row, packer by the ``out_*``
       pins
   * - Central channel
     - x = 1,159.7 to 1,559.7 µm
     - Window controller, comparison trees and classifier of each engine
       beside the read-port pins of its row, pass-through bus
   * - Write channel of a row
     - Lower part of the gap below the row, across the field
     - Write side of the engine
   * - Read channel of a row
     - Upper part of the gap above the row, across the field
     - Head registers along ``dout1``, window registers, comparison trees,
       classifier, stamper
   * - South strip
     - Below row 0, shared with the write channel of engine 0
     - ``u_occ_core`` by the clock pins, pass-through stage 1 at the foot of
       the central channel, scan inputs
   * - North strip
     - Above row 3, shared with the read channel of engine 3
     - Register port, pass-through stage 2 at the head of the central
       channel, scan outputs

Each engine's two channels and its part of the central channel hold about
13,000 cells at depth 6. The central channel is as wide as it is for those
cells. With a 150 µm channel they packed into the row gaps at the placer's
density limit, and global routing of that placement overflowed on 3,292
edges before any clock tree, against 178 at 400 µm (run R08). The side columns take the buffers that hold and
timing repair add. The block pins are placed as the
interface document gives them (mg_evb interface and register map,
section 2.1), with the pass-through pins in bit order over the central
channel.

The ``clk_evt`` pin stands on the west edge level with the gap between SRAM
rows 0 and 1 (y = 599.4 µm), where the registers of its domain gather. The
cells of ``u_occ_evt``, with the logic that feeds only them, are placed 20 µm
inside the core beside it after global placement, ahead of repair and
legalization. Left to the placer, the controller sat by the test pins on the
south edge, 1.7 mm from ``clk_evt``: its sequencer took the clock over that
distance (0.98 ns of clock slew at ss) and its shift multiplexer drove
314 fF towards the domain's tree, which set 2.3 ns of shift skew at ss (run
R13).

Power grid and IR drop
======================

Grid
----

The grid has three layers, listed in the next table. On each layer the
``VDD`` and ``VSS`` straps alternate, half a pitch apart.

======= ============ ========= ==================== ===================================
Layer   Direction    Width     Pitch for each net   Use
======= ============ ========= ==================== ===================================
met1    horizontal   0.48 µm   5.44 µm              Rails along the cell rows
met4    vertical     1.6 µm    27.14 µm             Rails to met5, outside the macros
met5    horizontal   1.6 µm    27.20 µm             Distribution, across the macros
======= ============ ========= ==================== ===================================

These are the kit's usual pitches. The met4 straps take about 12% of that
layer's tracks, which the routing of run R04 will show to be affordable or
not. Met5 carries no signals. About 15 straps of each net cross each SRAM
and connect by via arrays to its met4 supply stripes (``vccd1``, ``vssd1``),
through a macro grid that ends 2 µm outside the macro. The block is fed at
both ends of every met5 strap, on the west and east edges of the die, where
the chip grid joins it.

Power estimate
--------------

The power is estimated at the typical corner (1.8 V, 25 C) in the next table.
The standard cells are taken at a toggle rate of 0.2 per cycle on data nets,
with no credit for clock gating. This is an estimate, and the power run on
the final netlist with the activity of the testbench workload replaces it.

========================= ============================================================ ==========
Part                      Basis                                                        Power
========================= ============================================================ ==========
Clock network             12,200 clock pins at 1.8 fF, about 36 pF of clock wire,       15 mW
                          2 pF of tree buffer inputs, 60 pF at 75 MHz
Logic and flop outputs    34,000 nets at 10 fF, 0.2 toggles per cycle, internal         13 mW
                          power taken as 60% of the switching power
Leakage                   kit figures at the typical corner                            < 0.1 mW
SRAMs                     8 x 6 mW                                                     48 mW
Total                                                                                  76 mW
========================= ============================================================ ==========

Static drop
-----------

Each rail carries 76 mW / 1.8 V = 42 mA. With 83 met5 straps of each net,
each 2,719 µm long and 1.6 µm wide at 0.0285 Ω per square, one strap has an
end-to-end resistance of 48.4 Ω. A strap fed at both ends drops at most
*I* x *R* / 4 when its whole current *I* is drawn at its middle, which bounds
the drop for current drawn anywhere along it. The worst strap is one over a
row of SRAMs, and its drop is given in the next table with that of the lower
layers.

================================================================= ============
Part of the path                                                  Drop
================================================================= ============
Met5 strap over a row, 2 x 3.33 mA / 15 from the SRAMs plus       7.6 mV
15.6 mA / 83 from the cells, 0.63 mA at 48.4 Ω / 4
Met4 strap, at most 14 µm to met5                                 < 0.1 mV
Met1 rail, 27 µm between met4 straps of one net, 7 Ω,             < 0.1 mV
3 µA
Total (estimate)                                                  7.8 mV
================================================================= ============

The estimate is 0.4% of the supply against the limit of 3% per rail (54 mV).
If the analysis adds the 6 mW of each SRAM to the power of its Liberty view,
each SRAM draws up to 10 mW, and the drop on the worst strap rises to
11.3 mV. The IR-drop run on the routed layout has not been made.

Scan and test
=============

Scan chains
-----------

Every flop except the 18 sequencer flops of the two clock controllers is a
scan flop. At depth 6 the placed block has 13,274 scan flops (run R04), most
of them in the engines' window registers, comparison trees and event FIFOs.

The flops are stitched by location into 16 balanced chains, from
``scan_in[i]`` at the south edge to ``scan_out[i]`` at the north edge. Each
chain holds 828 to 831 flops, and one load at 25 MHz takes 33.2 µs. The
stitching follows these rules:

* Where a chain passes from the tree of one controller to the other, a
  lockup latch (``sky130_fd_sc_hd__dlxtn_1``, open while its clock is low) is
  placed after the last flop of the first tree and clocked by it. The latch
  holds the data for half a shift period. The ``clk_evt`` flops lie in the
  west column and fill about three chains, and run R04 placed 20 such
  latches.
* A chain that enters the first stage of a synchronizer continues straight
  to its second stage, and the first stage drives no other cell. No chain
  ends on a first stage.
* The flops of ``u_occ_core`` and ``u_occ_evt`` are not on any chain.
* ``scan_en`` reaches all scan flops and clock gates through a buffer tree
  within the 20 ns budget of shift.

In shift all scan flops are clocked by ``clk_shift`` at 25 MHz through both
controllers. In capture the controller chosen by ``test_capture_sel`` gives
two pulses of its functional clock and the other domain gets none. One
pattern thus tests one domain. Paths within each domain are tested at speed, and
paths between the domains are not.

Clock trees
-----------

The clock trees are built to the targets in the next table. Insertion delay
is measured from the clock pin of the block through the controller to the
register clock pins.

======================================================= ========================= ========================
Target                                                  Value                     Mode and corner
======================================================= ========================= ========================
Insertion delay of ``clk_core``                         3.5 ns, within 0.15 ns    func, ss
Insertion delay of ``clk_evt``                          4.0 ns, within 0.15 ns    func, ss
Skew within each fast domain, flops and SRAM clock      0.6 ns                    func and capture, all
pins                                                                              corners
Skew across all flops                                   0.8 ns                    shift, all corners
Latency from each controller output to its registers    equal in both domains     ss and ff
======================================================= ========================= ========================

The extra delay of each domain, the part of its target above the controller
and the common latency, is placed ahead of the functional input of its
controller. The 0.5 ns difference between the two targets therefore lies
outside the shift path. ``clk_shift`` reaches the shift inputs of both
controllers with equal delay. In shift the two domains then differ only by
the imbalance of their trees. The timing of the head registers against the
SRAM clock pins is given in section 9.7.

A ``clkbuf_16`` by the ``clk_core`` pin drives ``u_occ_core``, 0.3 to
0.6 mm away. ``u_occ_evt`` stands beside the ``clk_evt`` pin, so that port
drives the controller's mode multiplexer itself, and a ``clkbuf_4`` drives
the sequencer's flops and its clock gate, which sign-off wants behind a
tree cell.

``clk_shift`` enters on the south edge beside ``u_occ_core``. A
``clkbuf_16`` by the pin drives the near controller's shift input and a
line of ``clkbuf_16`` repeaters at most 200 µm apart along the 1.8 mm path
to ``u_occ_evt``, and the near input is padded until both arrive together
at ss and ff. The shift
and mode multiplexers of both controllers are ``mux2_4``. The SRAMs' ``clk0``
pins hang on the nearest leaf of the ``clk_core`` tree. Each ``clk1`` is
driven by a ``clkbuf_16`` tap on the ungated clock input of the clock gate
above the macro's head registers, beside that gate, and is padded until the
head registers lead it as section 9.7 gives. The head registers' own clock
stops between reads, and on that clock the read port missed its reads in
every gate-level run of run R13.

The tree stage balances both trees on placement estimates, which take
every clock wire as straight met3. Routing takes some long clock wires over
met1 and met2, whose resistance is nearly six times that of met3, and round
the macros (run R26: 1,955 µm of wire, 962 µm of it on met1, over a span of
586 µm, and 1.017 ns of transition at its far end). The ECO stage therefore
balances both trees again on the extracted wires, in two rounds that are
each routed and extracted before the next. The first round pads the units
that start more than a window before the latest sink (0.5 ns in
``clk_core``, 0.45 ns in ``clk_evt``); ``clk_core`` units aim 0.1 ns
inside their window, since the smallest pad (a ``clkbuf_2``, about 0.22 ns
at ss) rounds a unit to within 0.11 ns of its aim and the domain's limit
is only 0.1 ns wider than the window. The first round also puts a
``clkbuf_16`` halfway along each clock wire whose far loads exceed 0.8 ns
of transition at ss, and removes ``clk_evt`` insertion cells for the
padding. The second round only resizes clock cells, since a net that an
edit creates has no extracted wire until it is routed. Its ``clk1`` trim
lets the pads ahead of the one that drives ``clk1`` take a delay cell
(``clkdlybuf4s15_1`` to ``clkdlybuf4s25_1``), so that ``clk1`` follows head
registers that the first round moved; the pad on the pin stays a clock
buffer.

The trees must also be balanced at ff. In shift each functional path between
the two domains is a hold path on ``clk_shift``, launched through one
controller and captured through the other. A crossing between adjacent flops
has little hold slack at ff (a clock to output of about 0.2 ns against the
0.05 ns uncertainty and the early derate of the separate clock paths). Two
trees balanced only at ss drift 0.1 to 0.15 ns apart at ff, and each of the
about 150 crossing paths (pointers, FIFO data, reset and flag synchronizers)
would then need a delay cell. The flow constraints leave ``test_mode`` and
``scan_en`` free for hold repair to see these paths in shift.

Latency budget
--------------

The next table splits the clock latency at ss into the segments of the tree,
for the mean over each domain's sinks, for the sink that arrives last
(``clk1`` of the wire SRAM of engine 3) and for the register that arrives
last without balance cells or ``clk1`` pads (the register port's read data).
The figures come from the tree of run R14, with placement parasitics, as
``scripts/clock_budget.tcl`` reads them. On the routed layout (run R15, the
kit's maximum RC rules) the same tree reads 4.275 ns for the ``clk_core``
mean and 4.201 ns for ``clk_evt``.

================================= ========== ========== ========== ==========
Segment, ns at ss                 clk_core   clk_core   clk_core   clk_evt
                                  mean       latest     unpadded   mean
================================= ========== ========== ========== ==========
Port to controller                0.314      0.314      0.314      0.303
Controller cells                  0.439      0.439      0.439      0.321
Trunk lines                       1.363      1.777      1.722      1.132
Tree buffers above the gate       0.626      0          0.803      0.008
Clock gate                        0.375      0          0.858      0.506
Leaf buffers                      0.275      0          0.469      0.357
Other wire                        0.019      0.018      0.022      0.018
``clk1`` tap and pads             0.001      1.276      0          0
Balance cells                     1.089      1.061      0          1.712
Total                             4.502      4.884      4.627      4.360
================================= ========== ========== ========== ==========

Every unit is padded to within 0.2 ns of the latest unpadded register, so
that register sets the level of the whole domain, and the balance cells
make 1.09 ns of the ``clk_core`` mean. The ``clk_evt`` balance is mostly the
common latency after the controllers (1.69 ns of ``clkbuf_8`` cells on the
``u_occ_evt`` output), so ``clk_evt`` follows ``clk_core``. The 3.5 ns target
at ss on the routed layout is about 3.7 ns on this estimate. The segments
before the trunk and the trunk itself (2.5 ns on the far lines) leave about
1.2 ns for the gate, the buffers around it and the balance. The register
port's read data take 2.1 ns there (0.80 ns of tree buffers above a gate
whose own delay is 0.86 ns, then 0.47 ns of leaf), and on tree trial R16a 3,715
of the 11,244 sinks exceed 3.8 ns unpadded. The target therefore needs the tree
above the gates removed and the slowest gates split on every far line, so
that no unpadded sink exceeds about 3.8 ns, while the skew and the head
register lead, which are differences, hold.

The fourth attempt on the ``clk_core`` target (tree trial R16a) balanced the
trunk lines after the gates were lifted, not before, since the balance
cells were the largest segment. It removed 282 balance cells but left the
level, and the mean, where they were (4.537 ns against 4.502 ns on this
estimate), because the level is set by the unpadded register above and not
by the line padding. The target stays open with that budget line as its
limit.

Main sizes and margins
======================

Hit FIFO depth
--------------

Each hit FIFO takes at most one hit per ``clk_evt`` cycle and gives one per
``clk_core`` cycle. The sustained rate of one hit per stream every two core
cycles (37.5 MHz) is below both. The FIFO then holds about two entries in
steady traffic, and its depth is set by bursts and by the loop of its flow
control. The loop is given in the next table.

========================================================================== ===========
Step                                                                       Time
========================================================================== ===========
Write pointer register (1 ``clk_evt``) and synchronizer with phase         51.4 ns
(3 ``clk_core``)
Read pointer register (1 ``clk_core``) and synchronizer with phase         47.4 ns
(3 ``clk_evt``)
Round trip                                                                 98.8 ns
========================================================================== ===========

The round trip is 8.7 ``clk_evt`` cycles. To keep ready high through a burst
at one hit per ``clk_evt`` cycle, the FIFO must hold the 9 entries of the
loop and the 3 reserved for hits in flight when ready falls (two in the
ingest stages ahead of the write and one taken at the edge that loads the
ready register). The 12 entries are rounded up to 16, a power of two for the
Gray pointers.

SRAM buffer depth
-----------------

Each buffer holds 512 words, the depth of the macro. A hit needs at most two
words (itself and a marker), and a buffer holds at least 256 hits. The longest
time that a buffer fills while its window waits is one ``EMPTY_WAIT`` of the
other stream. At the default of 64 cycles and the full router rate of one
hit per cycle for one engine, that is 64 hits and 64 markers, a quarter of
the buffer. A buffer can fill within one wait only for ``EMPTY_WAIT`` above
255 cycles, and even then the flow control stops the stream without losing
a hit.

Engine throughput
-----------------

The block needs one 2+2 cluster every 4 core cycles, which is one every
16 cycles for each engine when the clusters are spread over the modules.
Each engine is built for one every 8 cycles, twice its share, so that an
uneven spread does not back up the router. The window controller is the
limiting resource, and its cycles for one cluster are given in the next
table.

=========================================================== ==========
Step                                                        Cycles
=========================================================== ==========
Open on the two heads                                       1
Load two hits of each stream, one per stream per cycle      2
Consume one marker on each stream                           1
Close on the first head beyond the window                   1
Read and load of the next head after the close              1
Total                                                       6
=========================================================== ==========

The 6 cycles fit the 8 of the design. Each SRAM port needs at most 3
accesses per cluster (two hits and a marker). The trees, the classifier and
the stamper take one window per cycle, and the packer one event per cycle.
In traffic, the part of a window on a stream ends when the next hit of that
stream waits at the router, which at the sustained rate comes within about
two cycles. ``EMPTY_WAIT`` is therefore spent only at the end of a burst.

Event FIFO depth
----------------

A window reserves its place in the event FIFO when it closes. The stop that
a full event FIFO puts on the window controller therefore counts the windows
in the comparison, classifier and stamper stages. At the peak of one window
every 8 cycles, at most one window is in those 6 stages. The packer serves
each engine within 4 cycles, and at most one event waits for it. The FIFO
holds 4 events, which covers these two and leaves two for a run of short
windows.

Empty-stream wait
-----------------

``EMPTY_WAIT`` must cover the lag of one stream of a cluster behind the other
at the block inputs and the lag that the block itself can add. The block can
add at most the latency of one stream from its pins to the window registers,
which is given in the next table for the worst phase at each step.

========================================================================= ===========
Step                                                                      Core cycles
========================================================================= ===========
Ingest stages 1 to 3 and the pointer register (4 ``clk_evt`` cycles)      3.4
Pointer synchronizer with phase                                           3
FIFO read and router register                                             2
Router register to the engine input register                              1
Marker and hit write                                                      2
Read in a later cycle and head register                                   2
Marker consumed at the head                                               1
Wait behind a full window of the same stream, ``WINDOW_DEPTH`` hits       8
Load into the window register                                             1
Total                                                                     23.4
========================================================================= ===========

The block share is rounded up to 24 cycles. The default of 64 cycles
therefore allows 40 core cycles (533 ns, 47 ``clk_evt`` cycles) of skew
between the streams at the inputs. A larger skew needs a larger value, up to
1,023 cycles.

Minimum reset length
--------------------

A reset is asserted asynchronously and clears its flops at once. The
longest sequence that must finish within a reset is the flush
of the hit FIFOs by a reset of ``clk_core`` alone, given in the next table.

============================================================================ ==========
Step                                                                         Time
============================================================================ ==========
Reset reaches the write side through two stages and writes stop              34.1 ns
(3 ``clk_evt`` cycles)
Last write pointer passes the synchronizer with phase (3 ``clk_core``)       40.0 ns
Read pointer loaded with it (1 ``clk_core``)                                 13.3 ns
Total                                                                        87.4 ns
============================================================================ ==========

The 87.4 ns are 6.6 ``clk_core`` cycles. The minimum of 16 ``clk_core``
cycles (213.3 ns, 18.8 ``clk_evt`` cycles) covers them 2.4 times. A reset of
``clk_evt`` alone needs no sequence within the reset, because the FIFO keeps
its contents and its write pointer stands still. The pointer clear of a
reset of both domains finishes after the resets if their overlap is short,
and ready waits for it.

SRAM read-data hold
-------------------

The read data of port 1 stays valid for the output hold time *t_oh* of the
macro after the rising edge of ``clk1``. Let *D* be the clock arrival at the
head register less the arrival at ``clk1``. The hold slack at the head
register is::

    slack = t_oh - t_hold - U_hold - D

The Liberty view gives no *t_oh*, and it is taken as 0 ns, since the data
cannot change before the edge reaches the macro. The hold time of
``sdfxtp_1`` is -0.04 ns at ff, its worst corner, and *U_hold* is 0.05 ns.
The clock tree places the head registers so that *D* lies between -0.6 ns
and -0.1 ns at ss and ff. The slack is then at least 0.09 ns plus the
unknown *t_oh* of the macro. At *D* = -0.6 ns the setup slack of the read
path drops from 5.0 ns (section 4.3) to 4.4 ns. Both figures are estimates
on the typical view. The check of *D* runs on the final layout at ss and ff.

Window depth
------------

``WINDOW_DEPTH`` may lie between 6 and 12, and is set to the depth whose
cell count at the first synthesis lies nearest the planned 34,000 cells. The
counts measured with the flow's synthesis settings (section 10.1) are given
in the next table (run R01).

=========== ============ ============
Depth       Cells        Registers
=========== ============ ============
6           56,882       13,292
7           59,878       14,032
8           62,896       14,680
=========== ============ ============

Each step of depth moves the block by about 3,000 cells, because every
window entry is held in the front and back window registers and again in
the first stage of the comparison trees. The depth is therefore 6. A 2+2
cluster needs two entries a stream, so a window takes four further hits a
stream before it overflows. A depth above 8 needs a fourth stage in each
comparison tree.

Synthesis
=========

Settings
--------

The block is synthesized by the flow's Yosys script on the SystemVerilog RTL.
The project's own settings are listed in the next table, each with its
effect and the reason recorded for it.

.. list-table::
   :header-rows: 1
   :widths: 26 16 34 24

   * - Setting
     - Value
     - Effect
     - Reason
   * - ``SYNTH_HDL_FRONTEND``
     - ``slang``
     - The RTL is read by ``read_slang``.
     - Not recorded
   * - ``SYNTH_CANONICALIZE_TCL``
     - ``keep_hierarchy`` on ``evb_engine*``
     - The four engines stay modules of their own in the netlist.
     - Not recorded
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - Yosys's generic synthesis script runs without its ABC pass.
       Technology mapping still runs ABC afterwards.
     - Kept at a cost of 0.4% of the die area (section 10.2)
   * - ``ABC_AREA``
     - 1
     - Technology mapping uses the flow's area script.
     - Not recorded
   * - ``ADDER_MAP_FILE``
     - empty
     - Full adders are not extracted and mapped ahead of ABC.
     - Not recorded
   * - ``ABC_CLOCK_PERIOD_IN_PS``
     - 11356
     - ABC maps for the ``clk_evt`` period, the shorter of the two
       functional periods.
     - Not recorded
   * - ``DONT_USE_CELLS``
     - adds ``edfxtp_1`` and ``edfxbp_1``
     - No enable flop is used.
     - An enable flop would become ``sedfxtp`` after scan replacement,
       which is slower than a multiplexer ahead of ``sdfxtp``.

The synthesis log of run R22 shows one ABC pass, the technology mapping,
with the area script, the kit's typical Liberty and a period of 11,356 ps.

Mapping
-------

With ``-noabc`` the generic synthesis skips its own ABC pass, and the
flow's technology mapping (ABC with the area script at the ``clk_evt``
period) is the only logic optimization. At ``WINDOW_DEPTH`` = 8 the R01
record gives 62,896 cells against 38,800 for a plain ABC area mapping of
the same RTL with the kit's typical Liberty, 1.6 times as many. Run R24s synthesized the RTL of the
release with the flow's settings except ``SYNTH_ARGS``, left empty so that
the generic synthesis runs ABC as well, and compared it with the synthesis
of run R22 in the next table.

=============================================== ============== ============== =====
Figure                                          Flow mapping   ABC in both    Run
                                                (``-noabc``)   passes
=============================================== ============== ============== =====
Cells after synthesis                           56,890         49,975         R22, R24s
Standard-cell area after synthesis              473,470 µm²    447,492 µm²    R22, R24s
Sequential area                                 272,021 µm²    272,021 µm²    R22, R24s
Combinational area                              201,449 µm²    175,471 µm²    R22, R24s
=============================================== ============== ============== =====

The flow's mapping therefore costs 6,915 cells (14%) and 25,978 µm² of
combinational area (15%), which is 0.4% of the die area. Its cost in power has not been measured, because the other
mapping was not placed or simulated. Scaled by combinational area from the
9.3 mW of combinational power of run R22, it is about 1.2 mW of the
125.0 mW on the workload, an estimate.

The mapping is kept because its cost is small against the outline, which
was set from it and has been a limit of the block since RTL freeze
(section 6.2), and because the clock trees, the hold repair and every
closure figure of runs R13 to R22 rest on its netlist. A change of mapping
would start the closure again for a gain of 0.4% of the die area.
