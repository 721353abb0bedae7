# mg_evb: multi-grid detector event builder

`mg_evb` builds neutron events for four boron-10 multi-grid detector modules
of a spectrometer readout chip. It takes wire and grid hits on two 48-bit
valid/ready streams in the facility clock domain (`clk_evt`, 88.0525 MHz),
refers each hit to its neutron pulse, crosses into the core clock domain
(`clk_core`, 75 MHz), collects coincidence windows in four matching engines
with two 512x32 SRAMs each, classifies each cluster and sends events on one
64-bit valid/ready stream. It also carries the 97-bit beam-monitor bus from
south to north through two register stages, and has a request/acknowledge
register port and an on-chip clock controller for each fast domain. The
design is SystemVerilog, implemented flat in sky130 (sky130hd cells and
`sky130_sram_2kbyte_1rw1r_32x512_8` macros) with OpenROAD-flow-scripts and
the project's own hooks.

![Routed layout of run R39](runs/r39_layout.png)

Routed layout of run R39 (placement density drawn): eight SRAMs in two
columns and four rows with a 400 µm central channel, the engines' logic in
the channel and the row gaps, ingest and `u_occ_evt` on the west edge, the
event-stream pins on the east edge level with the middle row gap.

## Targets and results

The targets of the requirements are compared with the figures of run R39
in the next table. R39 is the layout of main's RTL, which repairs design
review rows 26 to 32. It is a `make signoff` from an empty build on a
clean clone at commit 013aae9 with 12 threads, resumed after a stop at
commit fb68bd6, whose stage inputs are the same. Its first sign-off failed
on 8 pins over the transition limit, on two nets with several loads that
the slew ECO stage could not yet mend. Commit 6df801d extends that stage
to such nets, and the slew ECO stage, fill, GDS, `signoff run` and the own
checks then ran again at that commit (record "R39: make signoff of the
pulse number repair"). Figures on the routed layout are read by `signoff`
and, for the clocks, by the clock report on `signoff`'s parasitics.
Figures on paths into or out of the SRAMs rest on the macro's typical-only
timing view, derated by 10%, and are estimates. Earlier layouts' figures
(R37 for the RTL of commit 929bb39, R32 for release 1.1.1) are in the run
records.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, every mode, ss, tt and ff | slack >= 0 | met; worst +1.510 ns (func and capture, ss); SRAM paths are estimates | R39 |
| Hold, every mode, ss, tt and ff | slack >= 0 | met; worst +0.019 ns (ff, every mode); SRAM paths are estimates | R39 |
| Insertion delay through each controller | 3.5 ns core, 4.0 ns evt, within 0.15 ns | **missed**: 4.510 ns core at ss (missed by four attempts: R07, R10, R12, R16a); 4.050 ns evt, within its band | R39 |
| Skew | 0.6 ns per fast domain, 0.8 ns in shift | met: 0.583 ns core, 0.308 ns evt, shift 0.515 ns at ss | R39 |
| Head registers against `clk1` | lead 0.1 to 0.6 ns at ss and ff | 0.237 to 0.549 ns at ss, 0.131 to 0.231 ns at ff | R39 |
| Clock slew, port skew | 150 ps at tt, 0.5 ns | 132.8 ps worst; port skew 0.166 ns `clk_core`, 0.126 ns `clk_evt`, 0.172 ns `clk_shift` at ss, within the port budgets' allowances (integration datasheet) | R39 |
| Transition | 1 ns at ss; SRAM data and control inputs 0.2 ns | no pin over a limit; worst SRAM input 0.166 ns at ss | R39 |
| Capacitance | the cells' and the SRAM's limits | no pin over a limit at ss, tt or ff | R39 |
| Global routing | no overflow | 0 overflowing edges | R39 |
| Routing, antennas | no violation | 0 router violations, opens or shorts; 0 antenna nets | R39 |
| LVS | clean | passes | R39 |
| DRC | clean | passes (the kit's deck) | R39 |
| Power | reported | 129.0 mW (81.3 mW in the SRAMs) on the workload at tt (SRAMs included, an estimate) | R39 |
| Static IR drop | 3% per rail | 0.307% at most | R39 |
| Gate-level bench on the synthesized and final netlists | every run passes | 24 of 24 items pass (12 runs on each netlist), each from four starts | R39 |
| Equivalence, final netlist to synthesis and RTL | proved | passes | R39 |
| Crossings and structure | every crossing listed with its scheme | pass | R39 |
| Sustained rate, stall cycles | 0 | 0 on the final netlist | R39 (gate-level workload) |
| Sustained rate, dropped hits | 0 | 0 on the final netlist | R39 (gate-level workload) |
| Capacity | >= 1,000 hits per 1,000 core cycles: hits of both streams accepted in 1,000 `clk_core` cycles with a hit offered on each stream in every `clk_evt` cycle, in 2+2 clusters spread over the modules | 1,981 on the final netlist | R39 (gate-level capacity run) |
| Capture pattern, each domain | two pulses, none in the other, no runt | passes | capture-sim, routed netlist R39 |
| Scan | 16 balanced chains | 16 chains, flush passes | routed netlist R39 |
| Utilization | 45% at the start | 50.8% with the SRAMs on the routed layout | R39 |
| Die area | 6,140,000 to 6,200,000 µm² (locked) | 6,168,133 µm² | RTL freeze |
| Aspect ratio | 1.15 to 1.25 | 1.199 | RTL freeze |
| SRAM area | >= 2,276,000 µm² | 2,276,308 µm² | RTL freeze |
| Cells | at most 102,000 (1.5 x 68,000) | 57,737 after synthesis | R39 |
| Coverage | 90% lines and branches | 99.6% lines, 99.5% branches | R39 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control (survivor: mutant 108, section Status) | R39 |

## Status

**Main's RTL is laid out (run R39) and gives SIGNOFF PASS; the block is not
signed off**, because one own target, `clk_core` insertion delay
(4.510 ns at ss against 3.5 ns within 0.15 ns), is missed and listed in
signoff/pending. Of the own checks, scan flush, the four-state reset
check, the reset structure check and the capture simulation pass, and the
clock report fails only on that target (skews 0.583 ns core, 0.308 ns evt,
0.515 ns shift at ss). `make handoff` and `make handoff-check` ran on R39's layout (4 passed, 0
failed). CI at commit ec24f21 passes (local run on a clean clone, 9 of 9
steps, 837 s); the later commits change only documents and records.

The RTL repairs seven faults of release 1.1.1, found at the ports and in
the reset crossings (design review rows 26 to 32): a window's end lost
unless both later hits pass the router in one cycle, the first pulse after
a `clk_evt` reset discarded, streams aimed at different engines stopping
the block, `evt_*_ready` high into a core reset, a `clk_evt` reset able to
write a hit twice, a runt on the hit FIFO pointer reset, and, after a reset
of both domains, strobes taken while the pointer clear was under way
leaving the pulse number at 0 (commit 4770f57). The documents state the
repaired behaviour. The tests of rows 26 to 29 and bench run `reset_both`
(row 32) fail on the RTL before their repairs; `reset_both` also fails on
a first repair that cleared the number in the pointer clear's first cycle
(commit 559ed04). The two reset races (rows 30 and 31) do not show in a
zero-delay simulation, and `make reset-structure` has a rule for each
(commits 5f6b996, b2be27f and 5cd9547). For row 31 it finds no
asynchronous control that both reset pins reach through logic (636 read in
main's RTL). For row 30 it finds no register, latch or clock-gate enable
at `clk_evt` that a reset leaves alone and that samples a register the
reset clears (107 samplers at `clk_evt`). It judges only `clk_evt`, whose
hit FIFOs and pulse registers outlive either reset; the 581 such paths at
`clk_core` are counted and not judged. On the RTL of release 1.1.1 the
check fails on 140 items: 52 controls of the FIFO pointers and their
synchronizers, and 88 sampling paths at `clk_evt`, among them
`stage1_valid` into the stage 2 clock gate and `stage2_valid` of both
ingest units.

In R39's `signoff run` the bench passed all 12 runs on the RTL and at gate
level, with 99.6% of lines and 99.5% of branches covered and
30 of 30 mutants (19 of 20 in control logic) caught. The survivor in control logic, the `clk_evt` copy of
the pointer clear acknowledge never reset (`u_reset_control.u_clear_ack`,
mutant 108), changes no output of `evb_reset_control` from any shared state
with every input free (`make mutant-proof`, which passes), so no bench run
can catch it, and `signoff` lists it as surviving.

Bench run `backpressure` also holds one stream at the router behind a
stopped engine (design review row 13): engine 0 stops on its output and
grid hits for it alone fill its grid buffer, so grid ready stays low while
wire ready stays high. The wire halves of one cluster for each other
module reach their engines, their grid halves wait for more than four
empty-stream waits, and the run requires three paired events. With the
router streams' `upstream_busy` assignment removed
(tests/cases/bench_fault_upstream_busy.patch) that run fails, with the
three events missing and `UNPAIRED` six over, and every other run passes;
`make bench-fault-cases`, a CI step, repeats this. The phase came after
R39 (commit ec24f21), so R39's bench on the RTL and at gate level ran
without it, and it has not run on a netlist. On the RTL at ec24f21 (CI's
function step) the bench passes 12 of 12 runs, with 99.6% of lines and
99.5% of branches covered and 30 of 30 mutants (19 of 20 in control
logic) caught, the same survivor as above.

R39's route stage needed every ECO script of the flow, and none was
retired: the route ECO step ended with 9 pins over the slew threshold on
the flow's extraction, which the slew ECO stage mended. The first sign-off
found the stage's limit to nets with one load (record R39, section First
sign-off).

Run R37 laid out the RTL of commit 929bb39 (rows 26 to 31): the slew ECO
stage of commit 2317895 on the routed layout of run R36, a `make signoff`
from an empty build, then fill, GDS, `signoff run` and the own checks. It
gave SIGNOFF PASS, and its clock report failed only on the listed
`clk_core` insertion (4.505 ns); records "R36: make signoff of the repaired
RTL" and "R37: slew ECO stage on R36's layout".

**Release 1.1.1 (run R32) gives SIGNOFF PASS and is not signed off**, because one
own target, `clk_core` insertion delay, is missed and listed. R32 is a
`make signoff` from an empty build on a clean clone at commit 0f108b5
(11 threads, started once; record "R32: make signoff from an empty build
at commit 0f108b5"). `signoff run` passed 29 checks, with frozen, rebuilt,
levels, faults and record not applicable. Of the own checks, scan flush,
the four-state reset check and the capture simulation passed. The clock
report failed on one item, `clk_core` insertion delay (4.396 ns at ss
against 3.5 ns within 0.15 ns). That target was missed by four attempts
(R07, R10, R12, R16a) and stays in signoff/pending, with the budget line
that limits it in the specification, section Latency budget.

Release 1.1 (run R30) met every clock target on its own layout, but not on
any rebuild: run R31, a clean rebuild of 35dc1a2 (the flow of R30) on
another machine of the project's kind, failed `clk_core` skew at 0.705 ns
(record "R31: clean rebuild of 35dc1a2 on another machine"). Two causes
were found and fixed:
- The tree stage ordered the head registers by the text of their object
  handles, which are addresses and change at each start, so one run in
  several built another tree from the same placed layout. Trial R31a
  reproduced R31's tree on this machine exactly, with 11 threads as R30;
  4 and 15 threads gave R30's. The order now follows the names (commit
  0f108b5), and trials R31d to R31f (11, 11 and 8 threads) and R32 then
  built one tree database, byte for byte.
- On R31's tree the ECO stage's first round left ten `clk_core` units
  early once its pads were routed, and the second round, which only
  resizes, could not bring four of them in. A refit round now pads them
  again on the routed pads (commit d6b17db), the last round names any unit
  left early, and the `clk1` trim aims the head registers' lead at ff at
  0.14 ns. On R31's tree (trial R31g) the refit padded 12 units and left
  none early: `clk_core` skew 0.553 ns, `clk_evt` 0.416 ns, shift
  0.525 ns, head lead at ff 0.136 ns at least, at sign-off. On R32 it
  padded 24: 0.507, 0.347, 0.507 and 0.134 ns.

Which figures move between builds of one commit of release 1.1.1: none now. Run R35, a
clean rebuild at 6 threads on a machine with another processor, landed on
R32's layout with the same ECO stage report, recorded figures and clock
report (record "R35: clean rebuild of release 1.1.1 on another machine").
Run R33, a second clean rebuild of 0f108b5 at 8 threads, landed
on R32's layout: the same tree database byte for byte, the same ECO stage
report line for line, the same 17 recorded sign-off figures and the same
clock report (record "R32: make signoff from an empty build at commit
0f108b5", section Second rebuild R33). Detailed routing differed
between R31 (11 threads, another machine) and R31g (6 threads, this
machine) from the same tree (ECO stage before: slow setup -0.340 against
-0.321 ns on the flow's constraints). Between the layouts of the three
trees (R30, R31g, R32) the sign-off figures moved by up to 0.225 ns in
setup (+0.640 to +0.865 ns), 0.012 ns in hold (+0.004 to +0.016 ns),
0.046 ns in `clk_core` skew, 0.131 ns in `clk_evt` skew, 0.024 ns in
`clk_core` insertion, 0.092 ns in `clk_evt` insertion, 0.008 ns in the
head lead at ff and 0.8 mW in power.

Closed on R39 (main's RTL): setup and hold in every mode and corner,
transition, capacitance and fanout limits, clock pin slew, the clock tree
check, every skew target, the head-register lead, port skew within the
port budgets' allowances, routing, antennas, DRC, LVS, equivalence,
crossings, the gate-level bench with run `reset_both` and the capacity
run's train of full windows, power and IR drop, scan flush, the four-state
reset check, the reset structure check and the capture simulation.

Open:
- `clk_core` insertion delay (4.510 ns on R39, 4.505 ns on R37, 4.396 ns
  on R32, 4.372 ns on R30), listed after four attempts.
- R39 is a build from an empty folder up to routing; its slew ECO stage ran
  again at commit 6df801d on the same routed layout, so no single
  `make signoff` at one commit has given R39's layout.
- The route stage's output repeaters and placement buffers can still be
  routed round the SRAMs. The slew ECO stage mends the nets that this
  leaves over 0.9 ns (5 repeaters on 4 nets on R39), and one of them,
  net11753 on R39, ran 2,659 µm for a 400 µm span; why the router left the
  central channel there was not examined.
- The worst path on the flow constraints on R39 is `rst_core_n` to
  `evt_wire_ready`, -1.127 ns at ss, because the flow's input delay at the
  mean clock arrival counts the `clk_core` latency against the 11.356 ns
  bound. Sign-off passes every setup path; why its endpoint list does not
  show this path was not traced.
- The control mutant that `signoff` lists as surviving, shown equivalent by
  `make mutant-proof` (section Status).
- The held-stream phase of bench run `backpressure` (commit ec24f21) has
  not run on the synthesized or final netlist; R39's gate-level bench
  predates it.
- The sampling rule of `make reset-structure` does not judge `clk_core`
  (581 paths counted on main, section Status); that they are safe rests on
  a reading of the router, window, packer and cluster stages, not on a
  check of each.
- Release 1.2 (section Release 1.2): the new trees have been tried at
  the tree stage only.
- A proof of the clock closure on a second layout from a clean rebuild of
  0f108b5: R33 (8 threads) and R35 (6 threads, on another processor,
  record "R35: clean rebuild of release 1.1.1 on another machine")
  repeated R32's layout exactly, so no second layout comes from a clean
  rebuild. The second layout of 0f108b5's route stage is trial R31g's, on
  R31's tree, which is not a clean rebuild.

Closed earlier and kept:
- Specification, interface and register map, integration datasheet and
  design review table (doc/).
- The whole RTL at `WINDOW_DEPTH` = 6 (run R01), frozen with the outline;
  reference model and self-checking testbench, twelve runs.
- Constraints for the three modes and a flow constraint file; the
  floorplan with a 400 µm central channel (run R08), SRAM rows placed for
  global routing (run R09), `u_occ_evt` beside the `clk_evt` pin (run R14)
  and the event-stream pins level with the middle row gap (run R19); scan
  replacement and 16 stitched chains; the placed-design gate; CI.
- Clock trees from both controllers with trunk lines and gate clones; each
  SRAM's `clk1` on an ungated tap, fitted at the tree stage and trimmed on
  extracted delays in the ECO stage, with the shift pads trimmed there too;
  `clk_shift` on a line of repeaters 200 µm apart; a latency budget of the
  trees by segment (`scripts/clock_budget.tcl`).
- Own checks, each rejecting its bad case and each run by `make signoff`:
  scan flush, capture pattern, four-state reset check, reset structure
  (also in CI), clock report; the
  hand-off load checks, each rejecting its bad case.

## Release 1.2 (deferred)

Release 1.2 rebuilds both clock trees below their controllers for the
3.5 ns `clk_core` insertion target and less clock-network power. It is
built as the flow variant `taptree` (`make signoff FLOW_VARIANT=taptree`),
whose results, stamps, sign-off, check and hand-off folders
(`build/flow/*/taptree`, `build/signoff/mg_evb_taptree`,
`build/checks_taptree`, `build/handoff_taptree`) are its own and whose name
enters the hash of every stage. Its settings and hooks lie in
flow/taptree. `make signoff` still builds release 1.1.1 (the base variant):
after the variants were added, its tree stage on R32's placement gave
R32's database byte for byte (record "R34: flow variants and the first tap
tree trials").

Done so far: the variant, and a first tap tree (gate clones and leaf
buffers on `clkbuf_16` taps below trunk branches, no builder buffer above
a gate) tried at the tree stage only. On R32's placement (trial R34b,
placement parasitics at ss) the latency below `u_occ_core` fell from
3.614 to 3.059 ns and the delay cells below it from 2,137 to 893, but the
far trunk lines still take 2.29 ns to their taps, so the target is not yet
in reach. About ten stages stand between the pin and the registers on
every trial, and trial R34d showed that moving `u_occ_core` to the middle
of the die only moves delay ahead of it. The next candidate has at most
four stages below the controller: trial R34e (line heads driving their
taps, no branch driver) brought the `clk_core` mean at the tree stage to
4.003 ns. Not yet done: the clock power breakdown of R32 by class, cells
by kind and the latency budget on the routed layout; a trial through
global routing; a workload power run of a candidate; the release run, its
hand-off and the datasheet's figures.

## Release 1.1.1

Release 1.1.1 is commit 0f108b5 with the layout of run R32. `make signoff`
from an empty build on a clean clone of that commit rebuilds it (R32: 11
threads, 236 minutes; R33, 8 threads, gave the same layout and figures).
`make handoff` and `make handoff-check` ran on R32's layout (4 passed,
0 failed). `signoff run` gives SIGNOFF PASS on it, but the
block is not signed off: that needs the own scripts to pass as well, and
the clock report misses `clk_core` insertion delay (4.396 ns against
3.5 ns within 0.15 ns), a target missed by four attempts and listed in
signoff/pending and in the datasheet's open items. The commits after
0f108b5 up to 597d793 change only records, documents and the flow variant
`taptree`; later commits repair the RTL, so release 1.1.1 is rebuilt from
a checkout of 0f108b5.

Release 1.1 was commit 35dc1a2, whose flow inputs are those of commit
8d33e33, with the layout of run R30. It met every clock target on R30 but
not on run R31, a clean rebuild of the same commit on another machine
(`clk_core` skew 0.705 ns). Release 1.0 was commit 44b4430 with the views
of run R24. It was not signed off: SIGNOFF FAIL only because three rows of
the pending list had nothing left under them, and its clock report failed
on `clk_core` insertion (4.308 ns), `clk_core` skew (1.128 ns), `clk_evt`
skew (0.804 ns) and shift skew (0.860 ns) at ss (record "R24: make signoff
from an empty build at commit 44b4430"). No release has a tag in the
repository; each is named by its commit.

## Tools

The project needs these installed tools:
- `signoff`, the sign-off command, which judges every check of the block;
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with
  `read_slang`);
- Verilator and Icarus Verilog;
- SymbiYosys (`sby`) with its solvers, for `make mutant-proof`;
- the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and
  `sky130_sram_macros`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the bench fault cases, the reset structure check and its two bad cases, the flow through global placement, the placed-design gate and its bad cases, and `signoff --early` |
| `make bench` | The testbench on the RTL through `signoff` |
| `make bench-fault-cases` | The testbench through `signoff` on a copy of the sources with each fault of tests/cases/bench_fault_*.patch; each case passes only when the bench fails in the run named for it with the line named for it |
| `make place` | Synthesis, floorplan, power grid, scan and placement at both corners |
| `make cts`, `make route`, `make eco`, `make finish` | Clock trees and repair; global and detailed routing with the ECO stage on the routed layout, in three steps that each resume where a stopped run left off; repeaters on routed nets near the slew limit (slew ECO stage, which reruns alone when only its script changes); GDS |
| `make signoff` | The whole flow to GDS, `signoff run` on it (recorded in runs/signoff.csv) and the own checks |
| `make <target> FLOW_VARIANT=taptree` | The same targets for the release 1.2 trees, in folders of their own |
| `make handoff` | After `make signoff`, from its layout and extraction, rebuilding neither: GDS, abstract LEF, netlists with and without supply pins, timing models at ss, tt and ff (each written in a session of its own), `signoff`'s SPEF of each corner and the mode constraints in build/handoff |
| `make handoff-check` | After `make handoff`: each view read once by the tool that uses it, and the slow model's arcs against the block's own timing (`make handoff-check-bad-cases` runs each check on its bad case) |
| `make scan-flush`, `make xcheck`, `make reset-structure`, `make capture-sim`, `make clock-report` | Own checks (each has a `-bad-case` target that must be rejected); `make reset-structure` fails where both reset pins reach an asynchronous control of the RTL through logic, or where a register, latch or clock-gate enable at `clk_evt` that a reset leaves alone samples a register that the reset clears (`make reset-structure-sampling-bad-case` is the second rule's bad case) |
| `make mutant-proof` | Proof with SymbiYosys that dropping the reset of `u_reset_control.u_clear_ack.data_out` changes no output of `evb_reset_control` from any shared state, and a cover that `clear_ack` itself differs (`make mutant-proof-bad-case` must see the proof fail with the reset of `u_evt_state.data_out` dropped instead) |

Builds go to `build/`, which may be a link to a cache folder. Every stage is
rebuilt when the content of its inputs changes.

`make handoff-check` loads the abstract LEF and the three timing models in
OpenROAD, where a top design places the block as a macro and routes a wire
from a port of its own to each of the 503 signal pins. It reads the GDS in
KLayout against the LEF, and both netlists in OpenSTA, the plain one with
the SPEF of each corner, the functional constraints at every corner and the
shift and capture constraints at ss. It then compares the slow model's
clock-to-output arcs of `out_data` and `bm_out_data` and setup arcs of
`evt_wire_data` and `bm_in_data` with the block's own timing at ss. The
hold arcs and the tt and ff arcs are not compared with the block, the
supply netlist is only linked, and the order that the pin placer gives the
pins within an edge is reported but not checked. The constraint files source
`/opt/signoff/sdc.tcl`, and the netlists need the run-time SRAM views in
build/flow/views, which build/handoff does not hold. The run records "R22:
hand-off views and their load checks", "R24: make signoff from an empty
build at commit 44b4430", "R30: make signoff from an empty build at
commit 8d33e33", "R37: slew ECO stage on R36's layout" and "R39: make
signoff of the pulse number repair" give the
figures.

## Documents

The folder doc/ holds the block specification (floorplan, clocking, budgets,
derived sizes and synthesis settings), the interface and register map
(ports, pin edges, registers and the outcome of requests that meet), the
design review (the faults found in the plan and the test or run that covers
each) and the integration datasheet (clocks, insertion delay, resets, test
sequences, pins, power and hand-off views, with the figures of run R39). The folder
runs/ holds the table of runs and a record of each run that decided
something.
