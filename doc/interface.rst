==========================================
mg_evb interface and register map
==========================================

.. sectnum::

Overview
========

``mg_evb`` takes hits from two valid/ready streams in the ``clk_evt`` domain,
builds neutron events in the ``clk_core`` domain and sends them on one 64-bit
valid/ready stream. It also forwards the beam-monitor bus from its south edge
to its north edge and has an asynchronous request/acknowledge register port.
This document gives everything that is visible at the ports. The internal
design is in the block specification.

A transfer on a valid/ready interface takes place at a rising edge of its
clock where both valid and ready are high. Once valid is high it stays high,
with the data unchanged, until the transfer. Ready may change at any time.

Ports
=====

The ports are listed in the next table in the order of the RTL, and their
edges are given in section 2.1. All inputs are sampled on the rising edge of
the clock named in the table.

================== ===== ===== =========== ==========================================
Port               Dir   Width Clock       Function
================== ===== ===== =========== ==========================================
clk_evt            in    1                 Facility clock, 88.0525 MHz
rst_evt_n          in    1     async       Reset of the ``clk_evt`` domain, active low
evt_wire_valid     in    1     clk_evt     Wire hit offered
evt_wire_data      in    48    clk_evt     Wire hit word
evt_wire_ready     out   1     clk_evt     Wire hit accepted
evt_grid_valid     in    1     clk_evt     Grid hit offered
evt_grid_data      in    48    clk_evt     Grid hit word
evt_grid_ready     out   1     clk_evt     Grid hit accepted
evt_t0_strobe      in    1     clk_evt     Pulse start, one cycle
evt_pulse_time     in    27    clk_evt     Timestamp of the pulse start
out_valid          out   1     clk_core    Event offered
out_data           out   64    clk_core    Event word
out_ready          in    1     clk_core    Event accepted
bm_in_valid        in    1     clk_core    Beam-monitor word valid (south)
bm_in_data         in    96    clk_core    Beam-monitor word (south)
bm_out_valid       out   1     clk_core    Beam-monitor word valid (north)
bm_out_data        out   96    clk_core    Beam-monitor word (north)
reg_req            in    1     async       Register request
reg_write          in    1     async       1 for a write, 0 for a read
reg_addr           in    8     async       Register address
reg_wdata          in    32    async       Write data
reg_ack            out   1     clk_core    Register acknowledge
reg_rdata          out   32    clk_core    Read data
clk_core           in    1                 Core clock, 75 MHz
rst_core_n         in    1     async       Reset of the ``clk_core`` domain, active low
clk_shift          in    1                 Scan shift clock, 25 MHz
test_mode          in    1     static      1 in scan shift and capture
scan_en            in    1     clk_shift   1 in scan shift
test_capture_sel   in    1     static      Capture domain, 0 core, 1 evt
scan_in            in    16    clk_shift   Scan chain inputs
scan_out           out   16    clk_shift   Scan chain outputs
================== ===== ===== =========== ==========================================

In functional use ``test_mode``, ``scan_en`` and ``test_capture_sel`` are
held at 0. In scan shift and capture the reset pins are held high.

Pin order
---------

Each port stands on the edge given in the next table. The pins on the north
and south edges are on met2, and those on the west and east edges on met3.
Three groups have fixed places. The pin placer chooses the place of every
other pin on its edge from the cell placement, and the order of those pins,
and of the bits of their buses, is not fixed. The positions of a layout are
those of its abstract LEF.

======== ======= =============================================================
Edge     Layer   Pins
======== ======= =============================================================
West     met3    ``clk_evt`` (fixed), ``rst_evt_n``, ``evt_t0_strobe``,
                 ``evt_pulse_time``, ``evt_wire_valid``, ``evt_wire_ready``,
                 ``evt_wire_data``, ``evt_grid_valid``, ``evt_grid_ready``,
                 ``evt_grid_data``
East     met3    ``out_valid``, ``out_ready``, ``out_data`` (fixed)
South    met2    ``bm_in_valid``, ``bm_in_data`` (fixed), ``clk_core``,
                 ``rst_core_n``, ``clk_shift``, ``test_mode``, ``scan_en``,
                 ``test_capture_sel``, ``scan_in``
North    met2    ``bm_out_valid``, ``bm_out_data`` (fixed), ``reg_req``,
                 ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
                 ``reg_rdata``, ``scan_out``
======== ======= =============================================================

The fixed groups are placed as follows:

* ``clk_evt`` stands on the west edge, level with the middle of the gap
  between the SRAM rows of engines 0 and 1, where the registers of its
  domain gather.
* The event-stream pins stand on the east edge in the order ``out_valid``,
  ``out_ready``, ``out_data[0]`` to ``out_data[63]`` from south to north,
  two met3 tracks (1.36 µm) apart. They are centred on the gap between the
  second and third SRAM rows, so that their wires reach the core through that
  gap and not across a macro.
* The pass-through pins stand in the order ``bm_in_valid``, ``bm_in_data[0]``
  to ``bm_in_data[95]`` from west to east on the south edge, three met2
  tracks (1.38 µm) apart and centred over the central channel. Each
  ``bm_out_*`` pin stands on the north edge at the x of its ``bm_in_*`` pin.
  The pin placer may put other pins of the edge between them.

Timing budgets
--------------

Budgets count from the mean arrival of the clock at the port registers. They
hold at the slow corner (ss, 1.60 V, 100 C), with ``sky130_fd_sc_hd__buf_4``
driving each input and 20 fF on each output.

============================ =========== ============== =============
Ports                        Clock       Input delay    Output delay
============================ =========== ============== =============
``evt_*``                    clk_evt     0.5 to 4.5 ns  4.5 ns
``out_*``                    clk_core    0 to 6.7 ns    6.7 ns
``bm_in_*``                  clk_core    0 to 7.3 ns
``bm_out_*``                 clk_core                   6.0 ns
``scan_in``, ``scan_out``    clk_shift   20 ns          20 ns
============================ =========== ============== =============

The ``reg_*`` ports are asynchronous. Every path from or to them is bounded
to 11.356 ns. In scan shift every port is budgeted at 20 ns against
``clk_shift``.

Hit input
=========

Hit word
--------

Both hit streams carry the same 48-bit word, shown in the next table.
``timestamp`` counts ``clk_evt`` ticks modulo 2^27.

========== ======= ==========================================
Bits       Field   Meaning
========== ======= ==========================================
47:46      module  Detector module, selects the engine
45:39      channel Wire or grid channel, 0 to 127
38:27      amp     Pulse amplitude
26:0       time    Timestamp, ``clk_evt`` ticks modulo 2^27
========== ======= ==========================================

Each stream must present its hits in order of time within a pulse, and of
pulse. A hit that breaks this order follows the window rules of
section 4.2: it is counted in ``WINDOW_LATE`` if a later window of its engine
is open when it reaches the engine, and otherwise opens a window of its own.

Pulse start
-----------

A one-cycle ``evt_t0_strobe`` marks the start of a neutron pulse, with its
timestamp on ``evt_pulse_time``. Ingest keeps the current and the previous
pulse, each with a timestamp, a valid bit and an 8-bit pulse number. A strobe
moves the current pulse to the previous one, loads the new timestamp as
current, sets its valid bit and increments the pulse number. A reset of the
``clk_evt`` domain alone clears both valid bits and keeps the pulse number,
so the first strobe after it gives the number one above the last strobe
before it. Only a reset of both domains together sets the pulse number to 0.
A strobe on the first four ``clk_evt`` rising edges after ``rst_evt_n`` rises
is ignored (the first five where the reset synchronizer resolves late), and
one on the first two edges after ``rst_evt_n`` falls may still advance the
pulse number.

A strobe is applied before any hit accepted in the same cycle. A hit accepted
in the cycle before a strobe is referred to the pulses in force before it.

Time of flight
--------------

All time arithmetic is modulo 2^27. For a hit with timestamp *t*, with
current pulse time *P* and previous pulse time *Q*:

1. If (*t* - *P*) mod 2^27 < 2^26, the hit belongs to the current pulse, with
   time of flight (*t* - *P*) mod 2^27 and the current pulse number.
2. Otherwise it belongs to the previous pulse, with time of flight
   (*t* - *Q*) mod 2^27 and the current pulse number minus 1 (mod 256).
3. If the valid bit of that pulse is clear, the hit is discarded and counted
   in ``NO_PULSE_WIRE`` or ``NO_PULSE_GRID``.
4. Otherwise, if the time of flight is 2^23 or more, the hit is discarded and
   counted in ``LATE_WIRE`` or ``LATE_GRID``.

Hits of a new pulse therefore never share a window with hits of an older one,
and the timestamp may wrap anywhere in a pulse.

Flow control
------------

``evt_wire_ready`` and ``evt_grid_ready`` are registers gated by the reset
state of both domains, so each falls at once with either reset pin. A
stream's ready is high while its hit FIFO has room and both clock domains
are out of reset.
Accepted hits are never discarded for lack of buffer space anywhere in the
block. Hits wait in the FIFOs and the engines' buffers while ``out_ready`` is
low, and ready falls only when they are full.

Event output
============

Event word
----------

Each event is one 64-bit word, shown in the next table.

========== ============ ===============================================
Bits       Field        Meaning
========== ============ ===============================================
63:56      pulse        Pulse number of the hits
55:52      wire_hits    Wire hits loaded in the window
51:48      grid_hits    Grid hits loaded in the window
47         wire_shared  Wire runner-up on an adjacent channel
46         grid_shared  Grid runner-up on an adjacent channel
45:44      module       Detector module
43:21      tof          Time of flight of the winning wire, in ticks
20:0       voxel        Voxel number
========== ============ ===============================================

The voxel number is ``MODULE_BASE[module] + wire_channel * GRID_COUNT +
grid_channel`` modulo 2^21, with the channels of the winning wire and grid.

Windows
-------

Each module has its own engine and windows. A hit's key is its pair (pulse
number, time of flight). Pulse numbers are compared by their difference
modulo 256, taken as a signed 8-bit number, so that a pulse number is newer
than those up to 127 below it. A difference of exactly 128 counts as older.

A window opens at the earlier of the two streams' oldest waiting hits, at
key (*p*, *s*). Where the two heads' pulse numbers differ by exactly 128, the
window opens at the wire head. It holds every hit of pulse *p* with a time of flight from
*s* to *s* + ``WINDOW_LENGTH``, both inclusive. The engine takes each stream's
hits in arrival order. A hit inside the window is loaded, up to
``WINDOW_DEPTH`` hits a stream (6 in this design), and further hits inside it
are discarded and counted in ``WINDOW_OVERFLOW``. A hit older than the window
is discarded and counted in ``WINDOW_LATE``. The first hit beyond the window
ends that stream's part of it and stays for the next window.

A stream that has no waiting hit ends its part of the window once the block
knows that no hit of the window can still arrive on it. That is the case
when a later hit of the same stream, for any module, has reached the block's
router since the last ``clk_evt`` reset and in the last 127 pulses, or when
the stream has had nothing waiting anywhere in the core domain for
``EMPTY_WAIT`` core cycles. The same rule decides whether a window
can open with hits on one stream only. With nothing else arriving, a window
with one stream closes within 2 x ``EMPTY_WAIT`` + 24 core cycles of the
acceptance of its last hit, and a window with both streams within
``EMPTY_WAIT`` + 24. The wait counts from the last hit that
reached the engine and restarts at every window, so ``EMPTY_WAIT`` must cover
the largest time by which one stream's hits of a cluster can trail the
other's at the block's inputs, plus 24 core cycles for the block's own
crossing and pipeline. The default of 64 cycles allows 40 core cycles (about
47 ``clk_evt`` cycles) of skew.

A window whose streams have both been ended by later hits waiting at the
router is closed, and counted or sent as an event, within 100 core cycles of
the acceptance of those hits, whatever ``EMPTY_WAIT`` holds, while
``out_ready`` is high and no earlier window of the same engine waits to
close.

Clusters and events
-------------------

In each stream of a closed window the loaded hit with the highest amplitude
wins, and the next highest is the runner-up. Between equal amplitudes the
hit loaded first ranks higher. A stream is:

* absent, with no hit loaded;
* single, with one hit loaded;
* shared, when the runner-up's channel differs from the winner's by exactly
  1 and runner-up amplitude x 16 >= winner amplitude x ``SHARE_RATIO``;
* rejected, with any other runner-up.

A window with both streams present and neither rejected gives one event.
A window with a rejected stream is counted in ``REJECTED``, and one with a
single stream present and not rejected in ``UNPAIRED``. Every event is counted
in ``EVENTS``.

Order and flow control
----------------------

Events of one module leave in the order of their windows. A packer takes the
engines in round-robin order, so the order between modules is free. The
event stream obeys valid/ready. While ``out_ready`` is low the engines stop
when their output buffers are full, and back-pressure reaches
``evt_*_ready`` only when the buffers between are full. A stopped engine
never closes a window on another engine's behalf, because hits queued for
one module keep the later hits of that stream waiting at the router.
Where each stream is held at the router by another engine whose buffer is
full and whose window waits only for the other stream, the engines that
hold the streams take the other stream as quiet. Their windows then open or
close on one stream after ``EMPTY_WAIT``, so no input stops the block, and
those windows are exact unless the two streams of one module are skewed by
more than about 500 hits.

Beam-monitor pass-through
=========================

``bm_out_valid`` and ``bm_out_data`` repeat ``bm_in_valid`` and
``bm_in_data`` exactly two ``clk_core`` cycles later. The pass-through has no
flow control. A core reset clears both valid stages, and ``bm_out_valid``
stays low until two cycles after the reset ends. After a core reset the first
word carried is the one sampled at the third ``clk_core`` rising edge after
``rst_core_n`` rises.

Register port
=============

Handshake
---------

The register port is a four-phase handshake that is synchronized both ways.

1. The requester sets ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``, then raises ``reg_req``.
2. The block samples ``reg_req`` through a two-stage synchronizer, performs
   the access, drives ``reg_rdata`` for a read and raises ``reg_ack``.
3. The requester sees ``reg_ack``, takes the read data and lowers ``reg_req``.
4. The block lowers ``reg_ack`` after it sees ``reg_req`` low.

``reg_write``, ``reg_addr`` and ``reg_wdata`` must stay unchanged from the
rise of ``reg_req`` until ``reg_ack`` is seen high. ``reg_rdata`` holds its
value from the rise of ``reg_ack`` until the next read, and a core reset
clears it to 0. A new request must wait until ``reg_ack`` is low. From the
rise of ``reg_req`` the access takes at most 6 ``clk_core`` cycles to
``reg_ack``, and ``reg_ack`` falls at most 5 ``clk_core`` cycles after
``reg_req`` falls.

Register map
------------

Registers are 32 bits wide at word addresses. Unlisted addresses read 0 and
ignore writes, and writes to read-only registers are ignored. Bits that are
not listed read 0.

======= ================= ====== ============ ============================================
Address Name              Access Reset        Content
======= ================= ====== ============ ============================================
0x00    ID                RO     0x4D470100   Block identifier
0x01    DEPTH             RO     6            ``WINDOW_DEPTH`` in bits 3:0
0x04    WINDOW_LENGTH     RW     16           Window length in ticks, bits 11:0
0x05    EMPTY_WAIT        RW     64           Empty-stream wait in core cycles, bits 9:0
0x06    SHARE_RATIO       RW     8            Shared-hit ratio in sixteenths, bits 4:0
0x07    GRID_COUNT        RW     16           Grid channels per wire channel, bits 7:0
0x08    MODULE_BASE0      RW     0            Voxel base of module 0, bits 20:0
0x09    MODULE_BASE1      RW     0            Voxel base of module 1, bits 20:0
0x0A    MODULE_BASE2      RW     0            Voxel base of module 2, bits 20:0
0x0B    MODULE_BASE3      RW     0            Voxel base of module 3, bits 20:0
0x10    LATE_WIRE         RC     0            Wire hits 2^23 ticks or more after their pulse
0x11    LATE_GRID         RC     0            Grid hits 2^23 ticks or more after their pulse
0x12    NO_PULSE_WIRE     RC     0            Wire hits whose pulse is not known
0x13    NO_PULSE_GRID     RC     0            Grid hits whose pulse is not known
0x14    WINDOW_LATE       RC     0            Hits older than their engine's open window
0x15    WINDOW_OVERFLOW   RC     0            Hits beyond ``WINDOW_DEPTH`` in a window
0x16    REJECTED          RC     0            Windows with a rejected stream
0x17    UNPAIRED          RC     0            Windows with one stream only
0x18    EVENTS            RC     0            Events built
======= ================= ====== ============ ============================================

RC registers are 32-bit counters that wrap. A write of any value clears one.
Each counts every increment of a cycle, so hits of both streams and of all
four engines in one cycle are all counted. A hit discarded at ingest is
counted at most 8 ``clk_core`` cycles after its acceptance when no hit waits
ahead of it in its hit FIFO.

Configuration registers are read by the engines when a window opens. A
write while hits are in flight takes effect from some window opened after
the write is acknowledged, and the windows open at the time may use either
value.

Requests that meet
==================

Where two requests meet on one register or resource, the outcome is given in
the next table.

=============================================== ===============================================
Requests                                        Outcome
=============================================== ===============================================
Counter clear and counter increment, one cycle  The clear wins and the increment is lost
Counter read and counter increment, one cycle   The read returns the value before the increment
Configuration write and window opening          Order free, either value is used (section 4.2)
SRAM write and read of one entry, one cycle     Never happens: a read is issued only for
                                                entries written in an earlier cycle
``evt_t0_strobe`` and a hit, one cycle          The strobe is applied first (section 3.2)
Wire and grid hit, one cycle                    Both accepted, handled independently
Several engines with an event, one cycle        Round robin from the engine after the last
                                                one served
Hits of one stream for two modules              Served in arrival order, one per cycle
``reg_req`` during a core reset                 Served after the reset ends, with ``reg_ack``
                                                at most 8 ``clk_core`` cycles after
                                                ``rst_core_n`` rises
=============================================== ===============================================

Resets
======

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own clock. Each must be held low for at least
16 ``clk_core`` cycles (213.3 ns), which covers the flush of the hit FIFOs
across both clocks. While ``test_mode`` is high the synchronizers are
bypassed and the reset pins must stay high.

A reset of the ``clk_evt`` domain alone clears ingest, including both pulse
valid bits, and keeps the pulse number. It discards at most the hit of each
stream accepted at the last ``clk_evt`` rising edge before ``rst_evt_n``
falls, and no discarded hit is counted. Hits already in the hit FIFOs are
kept and built into events. Both ``evt_*_ready`` are low from the fall of
``rst_evt_n``. With the core domain out of reset, they rise on the fifth
``clk_evt`` rising edge after ``rst_evt_n`` rises, or the sixth where a
synchronizer resolves late.

A reset of the ``clk_core`` domain alone clears the router, the engines'
buffers and windows (not the SRAM contents), the packer, the register port
with every register and counter, and the pass-through valid stages. It
empties both hit FIFOs. Both ``evt_*_ready`` are low from the fall of
``rst_core_n``, and no hit is taken during the reset. They rise again on
the fifth ``clk_evt`` rising edge after ``rst_core_n`` rises, or the sixth
where a synchronizer resolves late.

Where both domains are in reset together, the hit FIFOs and the pulse
number are cleared, and both ``evt_*_ready`` rise on the ninth to eleventh
``clk_evt`` rising edge after the later reset ends. Strobes that are not
ignored after ``rst_evt_n`` rises count from 0, also while ``rst_core_n``
or ready is still low. Resets that meet or nearly meet leave the FIFOs
either kept or cleared on both sides, never split.

No port accepts a transfer while the logic behind it is in reset.
``evt_*_ready``, ``out_valid``, ``bm_out_valid`` and ``reg_ack`` are low
during the reset of either domain that stands behind them, and a request
made during a reset is served after it ends. An access in the first cycle
after a reset ends is held off by the same signals until the block is ready.

Test modes
==========

The mode is set by ``test_mode`` and ``scan_en`` as the next table shows.

========= =========== ========= ===============================================
Mode      test_mode   scan_en   Domain clocks
========= =========== ========= ===============================================
func      0           0         ``clk_core`` and ``clk_evt``
shift     1           1         ``clk_shift`` in both domains
capture   1           0         Two pulses of the domain that
                                ``test_capture_sel`` selects, none in the other
========= =========== ========= ===============================================

Every flop except the clock controllers' own is on one of 16 scan chains from
``scan_in[i]`` to ``scan_out[i]``, shifted on the rising edge of
``clk_shift``. In capture, the selected controller waits for ``scan_en`` to
fall, then gives exactly two pulses of its functional clock at the
functional period, starting within 8 functional cycles. ``clk_shift`` must be
low whenever ``scan_en`` changes. The controllers are cleared while
``test_mode`` is low, so the functional clocks pass from power-up.
