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

The units are listed in data-flow order in the next table. The cell counts are
those of the first synthesis at ``WINDOW_DEPTH`` = 8 (section 9).

============== ========= ====================================================
Unit           Clock     Function
============== ========= ====================================================
evb_ingest     clk_evt   Input register, pulse selection, time of flight
evb_hit_fifo   both      16-entry asynchronous FIFO, Gray pointers
evb_router     clk_core  Steers hits to engines, counts discarded hits
evb_engine     clk_core  Two SRAM buffers, window, trees, classifier, stamper
evb_packer     clk_core  Round robin over the engines, output register
evb_regport    clk_core  Register handshake, configuration, counters
evb_passthrough clk_core Two register stages for 97 bits
evb_occ        both      On-chip clock controller of one domain
============== ========= ====================================================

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
moves a pointer, so the other side never decodes a pointer that jumped. The
pointers are cleared only while both reset pins are low, through a reset
synchronizer in each clock.

* During a ``clk_evt`` reset, writes stop and ready is low. The FIFO keeps
  its contents, and the core side keeps reading them.
* During a ``clk_core`` reset, the read pointer is loaded with the
  synchronized write pointer in every cycle, which empties the FIFO. The
  core reset reaches the write side through a two-stage synchronizer, so
  ready falls on a ``clk_evt`` edge and never asynchronously.

Each side learns of the other side's reset only through synchronized flags,
so no flop in a running domain is cleared by the other domain's reset.

Router
------

The router pops one hit a stream per cycle. Hits with a discard code are
counted and dropped. Other hits are registered and offered to the engine of
their module, and the stream waits while that engine is not ready. The
router shows every engine, for each stream, whether a hit is waiting in the
FIFO or the router register and the key of the next hit to be delivered.
An engine uses that key to end a window on a stream that has nothing for it.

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

======= ================================ ==================================
Bits    Hit word                         Marker word
======= ================================ ==================================
31      0                                1
30:24   channel                          0
23:12   amplitude                        bits 23:19 are 0, 18:11 pulse
11:0    time of flight bits 11:0         10:0 time of flight bits 22:12
======= ================================ ==================================

A buffer's ready to the router falls while fewer than 4 entries are free, so
a hit and its marker always fit. A read is issued only for an entry written
in an earlier cycle.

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
nothing waiting in the engine, the router or the FIFO.

Comparison and classification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each comparison tree finds the highest and the second-highest amplitude of
one stream's loaded hits in three pipeline stages. The classifier applies
the share test, and the stamper computes the voxel number with one 7 x 8
multiply and one 21-bit add in two stages. Events enter the engine's event
FIFO, and a full event FIFO stops the window controller from closing further
windows.

Packer and register port
------------------------

The packer takes one event per cycle from the engines in round-robin order
into its output register. The register port synchronizes ``reg_req`` into
``clk_core`` through two stages, decodes the address, and returns
``reg_ack`` from a register. ``reg_rdata`` is registered and changes only
when a read is served.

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
asynchronous clears.

Clock gating
------------

Register banks with a common load enable are clocked through the kit's
integrated clock gate with a test enable (``sky130_fd_sc_hd__sdlclkp``)
behind a wrapper. Every gate's test enable is driven by ``scan_en``, so every
flop is clocked in shift.
