==========================================
mg_evb design review
==========================================

The plan was checked against the requirements by working concrete cases
through it step by step and by recomputing its budgets. Nothing was run, and
each fault is shown by the case in which it fails.

.. sectnum::

Faults and their cover
======================

The faults found are listed in the next table. Rows 13 to 17 come from a
second reading of the plan after the first twelve had been fixed, and row 18
from the first routing attempts, and row 19 from runs R25 and R26.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - 1
     - After T0 the time of flight starts again near zero. A window opened
       near the end of a pulse then sees heads that are neither inside nor
       beyond it, never closes, and the buffers fill until both hit inputs
       stop for good.
     - High
     - Windows are keyed on pulse number and time of flight, and a newer
       pulse lies beyond every window of an older one. The one-bit pulse tag
       first chosen was replaced (row 14).
     - Testbench runs ``windows`` and ``pulses``
   * - 2
     - Wire hits reach an engine a few cycles before grid hits with earlier
       times. The window opens on the wire head alone, and the cluster is
       split or the engine stalls.
     - High
     - A window opens at the earlier head once both streams have one, or
       once a stream has had nothing waiting for ``EMPTY_WAIT`` cycles,
       which is sized from the input skew. An older head is counted in
       ``WINDOW_LATE``.
     - Testbench runs ``windows`` (grid behind wire by the full skew) and
       ``workload``
   * - 3
     - The SRAM model drives its read data unknown just after each rising
       edge. A head register that loads in every cycle takes the unknown
       value in a cycle without a read.
     - Low
     - The head register loads only in the cycle after a read.
     - Testbench run ``workload`` on the kit model of the macro, with idle
       cycles between reads
   * - 4
     - In shift a 0 shifted into a scanned reset synchronizer asserts the
       core reset and clears the chains, so no pattern loads.
     - High
     - With ``test_mode`` high the synchronizer wrapper passes the reset pin
       through a multiplexer. The reset pins are held high in shift and
       capture.
     - ``scripts/scan_flush`` in ``make signoff``. On the routed netlists of
       runs R11, R13, R14, R19, R22, R24 and R30 all 16 chains shift random data
       with no mismatch.
   * - 5
     - The flops of the clock controllers are neither scanned nor reset.
       From a random or all-ones start a controller can hold ``clk_shift``,
       and the functional clock never reaches the logic.
     - High
     - The controller flops are cleared asynchronously while ``test_mode``
       is low.
     - ``signoff`` gatesim from random and all-ones starts (run R06, placed
       netlist), testbench run ``capture``, and ``scripts/capture_sim`` on
       the routed netlists of runs R11, R13, R14, R19, R22, R24 and R30 (both
       domains, no failure)
   * - 6
     - Pulse times compared as plain numbers make a hit just after the
       27-bit timestamp wrap look late, and it is lost.
     - Medium
     - Pulse choice and subtraction are modulo 2^27.
     - Testbench run ``pulses`` (T0 and hits on both sides of the wrap)
   * - 7
     - A ``clk_evt`` reset clears the write pointer while the core side
       samples it. Several Gray bits change at once, the synchronizer
       captures a jumped pointer, and stale entries are read again.
     - Medium
     - A reset of one domain alone never moves a pointer, and the pointers
       are cleared only while both resets are low (row 15).
     - Testbench runs ``reset_evt`` and ``reset_sweep``
   * - 8
     - In shift each crossing between the domains is a hold path on one
       clock with little slack at ff. About 150 such paths need delay cells
       that functional hold repair never adds.
     - Medium
     - The flow constraints leave ``test_mode`` and ``scan_en`` free for
       hold repair, and the two trees are balanced at ff as well as at ss.
     - Hold in shift on the routed layout of run R30 (sign-off,
       extracted) passes: +0.184 ns at ss, +0.056 ns at tt and +0.016 ns
       at ff. On run R24 it passed with +0.019 ns at ff, with 8 hold buffers between the
       domains after the tree and the ECO stage's shift trim. On run R22
       it missed by 0.441 ns at ss, from the ``evt_grid_data`` inputs to
       ``u_ingest_grid``'s first stage, since antenna repair rerouted
       ``clk_shift``'s port net over 842 µm of met1 (1.345 ns at ss). On
       run R19 it passed: +0.252 ns at ss,
       +0.056 ns at tt and +0.028 ns at ff,
       with 8 hold buffers between the domains after the tree; on run R14
       +0.159, +0.073 and +0.027 ns with 7. On run R13 it missed by
       0.456 ns at ss, since ``clk_shift`` reached ``u_occ_evt`` through a
       weak multiplexer on a 1.9 ns wire; on run R11 by 0.036 ns at ss on an
       input and by 0.110 ns at ff on SRAM ``addr1``
   * - 9
     - A throughput goal on lost hits alone passes while every window drops
       a hit to overflow, because a counted drop is not a lost hit.
     - Medium
     - The workload offers exactly the sustained rate and requires no
       stall cycles and no dropped hits. A capacity run requires at least
       1,000 hits per 1,000 core cycles.
     - Testbench runs ``workload`` and ``capacity``
   * - 10
     - The locked cell count of 68,000 lets the size check pass up to
       102,000 cells against about 34,000 planned.
     - Medium
     - Not changed. Synthesis settings alone move the cell count by up to
       1.8 times at nearly the same area, so the limit is a ceiling. The
       area is held by the outline fixed at RTL freeze, and the count of the
       first synthesis sets ``WINDOW_DEPTH``.
     - Run R01 (cell counts at depths 6, 7 and 8; depth 6 chosen)
   * - 11
     - The IR-drop analysis adds 6 mW to the power of the SRAM Liberty view
       (about 4 mW), so each SRAM is analysed at up to 10 mW instead of
       6 mW.
     - Low
     - Not changed. The Liberty share depends on clock gating and workload,
       and adding the full 6 mW is the stricter case. The estimated drop is
       then 11.3 mV against 54 mV.
     - IR-drop run (``signoff`` ir), with the SRAM power in its record
   * - 12
     - Placement in the timing-driven and routability-driven modes, with
       synthesis, scan, the testbench and the mutants, does not fit the
       20 minutes of CI.
     - Low
     - CI places without those two modes, and ``make signoff`` keeps them.
     - Run R03 (CI on a clean clone: 555 s, placement 219 s); 545 s and
       614 s on clean clones of the commits of runs R08 to R10
   * - 13
     - An engine stopped by back-pressure holds the hits of its module at
       the router. The other engines see an empty stream, time out and
       close windows on one stream, and accepted events are lost.
     - High
     - The wait counts only while nothing of the stream waits anywhere in
       the core domain. A later hit of the stream waiting at the router ends
       the part of that stream in a window.
     - Testbench run ``backpressure`` (held grid stream), which fails
       with the router streams' busy output removed
       (``make bench-fault-cases``)
   * - 14
     - A one-bit pulse tag cannot tell an older pulse from a newer one. On a
       module that is quiet for one pulse, the hits of the pulse after it
       are taken as older than the open window and dropped.
     - High
     - Each hit carries an 8-bit pulse number, compared by its signed
       difference modulo 256.
     - Testbench run ``pulses``
   * - 15
     - The reset of each domain cleared FIFO pointers, synchronizer stages
       and flags asynchronously, including flops that feed running logic in
       the other domain.
     - High
     - A reset of one domain never moves a pointer or clears a flop of the
       other domain. The other side learns of it through synchronized flags,
       and the pointers are cleared only while both resets are low.
     - Testbench runs ``reset_sweep``, ``reset_evt`` and ``reset_core``
   * - 16
     - The hold of SRAM read data at the head register is neither
       constrained nor checked. The data is valid only until shortly after
       the next rising edge, and a head register clocked later than
       ``clk1`` can miss it while the timer sees half a period of hold
       slack.
     - High
     - A check on the final layout compares the clock arrival at the head
       registers with ``clk1`` of their macro at ss and ff, and fails
       outside -0.6 to -0.1 ns.
     - ``scripts/clock_report`` in ``make signoff``. On the tree of run R07
       it rejected the grid SRAM of engine 2 (-0.755 ns at ss). On the
       routed layout of run R30 (commit 8d33e33, the run of record), read
       on sign-off's parasitics, every SRAM's head registers lead ``clk1``
       by 0.264 to 0.484 ns at ss and by 0.128 to 0.204 ns at ff, after the
       ECO stage's two-round balance and ``clk1`` trim on extracted delays;
       on run R32 (commit 0f108b5, the run of record of release 1.1.1),
       with the refit round and the lead at ff aimed at 0.14 ns, by 0.265 to
       0.476 ns at ss and 0.134 to 0.196 ns at ff, and on trial R31g, on run
       R31's tree, by 0.273 to 0.483 ns and 0.136 to 0.207 ns
       (run R24: 0.254 to 0.526 ns and 0.125 to 0.224 ns; on run R15,
       without the trim: 0.228 to 0.519 ns at ss, 0.116 to 0.246 ns at ff).
       On trial R26i, with the early units padded and no delay cell allowed
       in the ``clk1`` pads, it rejected two SRAMs at ff (leads of 0.095 and
       0.068 ns).
   * - 17
     - Hits accepted before the first T0 after a reset got a time of flight
       from a pulse time that was never loaded.
     - Medium
     - Each stored pulse time has a valid bit. Hits that refer to an
       invalid pulse are discarded and counted in ``NO_PULSE_WIRE`` or
       ``NO_PULSE_GRID``.
     - Testbench run ``pulses``
   * - 18
     - Found in layout, not in the plan. The plan's 150 µm central channel
       leaves the engines about 118 µm high row gaps, 13,000 cells each at
       depth 6. The placer packed them there at its density limit, and
       global routing of that placement overflowed on 3,292 edges before
       any clock tree, and on 24,000 to 62,000 after it.
     - High
     - The central channel is widened to 400 µm, and each engine's window
       controller, trees and classifier sit in it beside their row. The
       side columns shrink from about 595 to 471 µm.
     - Run R08 (global-route probes of both floorplans) and the routed run
   * - 19
     - Found in layout, not in the plan. The SRAM view limits each output
       to 27.56 fF as a ``max_capacitance`` of its output buses, and the
       flow's timer does not apply it to the bits, so the flow's repair let
       ``u_engine_0/u_wire_sram.u_macro/dout1[29]`` drive 28.24 fF at ss
       (run R25), 23.2 fF of it wire to three head registers.
     - Medium
     - The ECO stage puts a ``buf_4`` beside each SRAM output whose net
       holds over 90% of the limit on the extracted wires (specification,
       section "Read path to the head register").
     - ``signoff``'s electrical check, which failed on run R25 and passed
       on trial R25f (the ECO stage again on R25's routed layout, then
       ``signoff run``, two outputs buffered) and on run R26 (no output
       over 90% of the limit, none buffered).

Release 1.2 tree plan
=====================

The plan for the trees of release 1.2 (variant ``taptree``) was checked by
the same method, and its faults are listed in the next table. Rows that
name no trial or run are not yet covered.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - 20
     - A unit gate over an SRAM's read side gates ``clk1`` too, and the
       read port then misses its reads (run R13).
     - High
     - ``clk0`` and ``clk1`` stay on ungated taps above any new gate. A
       read-side gate goes below the tap, and the head lead is fitted again
       at ss and ff.
     - The tap tree adds no unit gate. Trials R34a and R34b keep ``clk1`` on
       a tap of the head gate's ungated clock. No gate-level run yet.
   * - 21
     - A tree judged at the tree stage is undone by the ECO balance, which
       pads every unit up to one late and unbalanced sink.
     - High
     - Each candidate is judged after global routing, and the ECO stage
       speeds up such a sink before it pads.
     - The variant writes a clock tree report after global routing. No
       candidate has reached it yet.
   * - 22
     - The power of a change read with R32's activity misses the clock nets
       that the change creates.
     - Medium
     - Each candidate's power is read from a workload run on its own
       netlist.
     - None yet
   * - 23
     - A ``clk_core`` insertion between the target band and release 1.1.1's
       figure moves every neighbour port (0.47 ns of setup on ``bm_in_*``
       and ``out_ready`` at 3.9 ns).
     - High
     - The release gives either 3.5 ns within 0.15 ns or release 1.1.1's
       4.396 ns within 0.15 ns.
     - None yet
   * - 24
     - A tree setting outside the hashed stage inputs lets the two
       releases share databases.
     - Medium
     - The variant has its own results and stamps, and its name and files
       enter every stage hash.
     - Run R34: the base tree stage after the change gave R32's database
       byte for byte.
   * - 25
     - Only the ``clk_core`` tree is shortened. Both domains' flops hang on
       one shift tree through the two controllers, so the shift skew
       opens past 0.8 ns and the hold between domains moves at ff.
     - High
     - Both trees below the controllers go to one common latency at ss and
       ff, with ``clk_evt``'s extra delay ahead of ``u_occ_evt``'s
       functional input.
     - Trials R34a and R34b (tree stage only): shift skew 0.731 and
       0.509 ns at ss on placement parasitics.

Faults found after release 1.1.1
================================

Tests at the ports and a reading of the reset crossings found the faults in
the next table in the RTL of release 1.1.1. Each has a bench test that fails
on that RTL, except where the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - 26
     - A router key lasted one cycle, so a window closed early only when
       both streams' later hits passed the router in one cycle. With the
       module 1 wire and grid hits one cycle apart, the module 0 event left
       after ``EMPTY_WAIT`` (1,028 core cycles) instead of within 100.
     - Medium
     - The router keeps each stream's last key until a later hit replaces
       it, and withdraws it while ``clk_evt`` is in reset and once the
       current pulse number is 128 to 191 ahead of it.
     - Testbench run ``windows`` (keys that pass one stream at a time) and
       run ``pulses`` (stale keys)
   * - 27
     - A reset of ``clk_evt`` alone set the pulse number to 0, so the next
       pulse ranked older than the windows still held, and all its hits
       were counted in ``WINDOW_LATE``.
     - High
     - The pulse number is kept through a reset of ``clk_evt`` alone and
       cleared only with the hit FIFO pointers.
     - Testbench run ``reset_evt`` (new pulse after a ``clk_evt`` reset)
   * - 28
     - Wire hits for one module and grid hits for another, inside one long
       window (3,552 ticks), filled both engines' buffers, and each engine
       waited for a key that only the other's progress could move. Ready
       stayed low for good after 529 hits a stream.
     - High
     - Engines report a full buffer that waits only for evidence, and in
       a deadlock of both router streams the engine that holds one stream
       takes the other as quiet, so its wait runs out.
     - Testbench run ``backpressure`` (streams for different engines)
   * - 29
     - ``evt_*_ready`` learned of a core reset through a synchronizer and
       stayed high for three ``clk_evt`` edges, taking hits that were then
       lost without a count.
     - Medium
     - Ready is gated by a reset synchronizer of ``rst_core_n`` in
       ``clk_evt`` and falls with the pin.
     - A check in every bench run, and run ``reset_core``
   * - 30
     - The asynchronous clear of ``stage1_valid`` reached the stage 2 clock
       gate and ``stage2_valid`` at different moments near a ``clk_evt``
       edge, which could write a hit twice, or a word mixed from two hits.
     - Medium
     - Ingest, the pulse registers and the FIFOs have no asynchronous
       clear. They take the reset from two-stage synchronized run states,
       and the FIFO write is gated by them.
     - Testbench run ``reset_race`` checks resets at and beside clock
       edges; zero-delay simulation cannot show the race, so it passes on
       the old RTL as well. ``make reset-structure``, whose sampling rule
       finds no register, latch or clock-gate enable at ``clk_evt`` that a
       reset leaves alone and that samples a register the reset clears,
       fails on the old RTL (88 paths, among them ``stage1_valid`` into
       the stage 2 clock gate and ``stage2_valid`` of both ingest units)
   * - 31
     - The hit FIFO pointer reset was a gate of both reset pins. A reset
       ending within about 0.4 ns of the other's start gave a runt, and the
       two sides could clear differently, so the core side could read an
       earlier lap.
     - Medium
     - Only the ``clk_evt`` side decides a pointer clear, by a request
       that the core side answers while its read side follows the write
       pointer. No gate of the pins drives a clear.
     - Testbench run ``reset_race`` (resets that meet, at every phase),
       which passes on the old RTL as well, since zero-delay simulation
       cannot show a runt; ``make reset-structure``, which finds no
       asynchronous control reached from both reset pins through logic
       and fails on the old RTL (52 controls of the FIFO pointers and
       their synchronizers)

Faults found in the repairs
===========================

Tests at the ports found the fault in the next table in the RTL that
repaired rows 26 to 31 (commit 929bb39). Its bench test fails on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - 32
     - The pulse number was held at 0 through the whole pointer clear,
       which lasts until about five ``clk_evt`` edges after the later of
       the two resets of a reset of both domains. A strobe taken after
       the ``clk_evt`` reset but within the clear set the valid bit and
       loaded the time but not the number, so the events of that pulse
       carried 0, a valid previous pulse 255, and every later pulse was
       numbered as many too low until the next reset of both domains.
     - Medium
     - The number clears as the pointer clear is requested, on both run
       states low, which holds only while ``clk_evt`` is still seen in
       reset, so no strobe meets the clear. A first mend that cleared it
       in the pointer clear's first cycle still lost a strobe on the
       first edges that count where the resets overlap by less than
       about two ``clk_evt`` cycles.
     - Testbench run ``reset_both``: pins rising apart in either order,
       one to three strobes, and short overlaps; fails on the RTL of
       commit 929bb39 and, in the short-overlap cases, on that of the
       first mend (commit 559ed04)
