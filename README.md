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

![Routed layout of run R22](runs/r22_layout.png)

Routed layout of run R22 (placement density drawn): eight SRAMs in two
columns and four rows with a 400 µm central channel, the engines' logic in
the channel and the row gaps, ingest and `u_occ_evt` on the west edge, the
event-stream pins on the east edge level with the middle row gap.

## Status

The design is **not signed off**. The run of record is R22, a
`make signoff` from an empty build whose every stage from the clock tree
on ran at commit 517635e (record "R22: make signoff from an empty build at
commit 517635e"; synthesis, floorplan and placement, whose inputs that
commit left unchanged, come from its first start at 2988ffa). It ended with
SIGNOFF FAIL on three checks:
- slack: hold in shift mode from the `evt_grid_data` inputs to
  `u_ingest_grid`'s first stage, -0.441 ns at ss (15 endpoints), behind a
  `clk_shift` net that antenna repair had rerouted over 842 µm of met1;
- clocks: 2 clock pins over 150 ps at tt (170 ps), on a leaf that also
  drives an SRAM's `clk0`; the clock tree check now passes, so its pending
  row went;
- electrical: 27 pins over 1 ns at ss, all on two clock nets (the same
  `clk_shift` net, and a leaf net whose gates stand up to 1.35 mm from its
  buffer); no SRAM input is over its 0.2 ns any more (360 on R19).

Of the own checks, scan flush, the four-state reset check and the capture
simulation passed; the clock report failed on `clk_core` skew (0.801 ns),
shift skew (1.344 ns) and `clk_core` insertion (4.187 ns). `clk_evt`
insertion is within its band (3.963 ns).

Commit 6fe8188, after 517635e, adds a step to the tree stage that gives clock
loads more than 300 µm from their driver a buffer of their own (trial
R23a, through global routing); no full run has confirmed it.

Closed:
- Specification, interface and register map, design review table (doc/),
  the review rows that the full runs cover naming their runs.
- The whole RTL at `WINDOW_DEPTH` = 6 (run R01), frozen with the outline.
- Reference model and self-checking testbench, ten runs; bench, coverage
  and mutants pass in `signoff` and in CI (99.6% of lines, 99.4% of
  branches against 90%).
- Constraints for the three modes and a flow constraint file; the
  floorplan with a 400 µm central channel (run R08), SRAM rows placed for
  global routing (run R09), `u_occ_evt` beside the `clk_evt` pin (run R14)
  and the event-stream pins level with the middle row gap (run R19); scan
  replacement and 16 stitched chains; the placed-design gate; CI.
- Clock trees from both controllers with trunk lines and gate clones; each
  SRAM's `clk1` on an ungated tap, fitted at the tree stage and trimmed on
  extracted delays in the ECO stage (run R22: every head lead within 0.25
  to 0.48 ns at ss); a latency budget of the
  trees by segment (`scripts/clock_budget.tcl`).
- On the final layout of run R22: global and detailed routing without
  overflow or router violations, no antenna net, DRC and LVS clean, GDS;
  setup in every mode and corner, hold in func and capture, output
  transitions, SRAM input transitions, the clock tree check, gate-level
  bench, equivalence with the synthesized netlist and the RTL, power
  (125.0 mW) and static IR drop (0.30%), port skew, `clk_evt` insertion.
- Own checks, each rejecting its bad case and each run by `make signoff`:
  scan flush and capture pattern (both pass on the final netlist of run
  R22), four-state reset check of the RTL, clock report.

Open (figures and causes in signoff/pending and the run records):
- Hold in shift mode at the `evt_grid_data` inputs (-0.441 ns at ss on
  R22), and the `clk_shift` port net behind it: no fix yet.
- Clock nets over 1 ns at ss (27 pins on R22): the far gate loads have a
  fix at the tree stage (trial R23a), the `clk_shift` net none yet.
- Clock pin slew at tt (2 pins, 170 ps on R22), on a leaf with an SRAM's
  `clk0`: no fix yet.
- Insertion delay: `clk_core` missed by four attempts (4.187 ns against
  3.5 ns); skew of `clk_core` missed by three attempts (0.801 ns on R22,
  against 0.6 ns); shift skew 1.344 ns against 0.8 ns.
- A `make signoff` from an empty build at the last commit.
- Hand-off views of a signed-off layout. `make handoff` ran on the layout
  of run R22 (GDS, abstract LEF, netlist, timing models at ss and ff, each
  written in a session of its own, `signoff`'s SPEF of both corners and the
  mode constraints, in 3 minutes); those views carry R22's misses above.

## Targets and results

The targets of the requirements are compared with the latest measured
figures in the next table. Figures on the routed layout come from run R22
(commit 517635e), read by `signoff` and, for the clocks, by the clock
report on `signoff`'s parasitics. Figures on paths into or out of the
SRAMs rest on the macro's typical-only timing view, derated by 10%, and
are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, every mode, ss, tt and ff | slack >= 0 | met; worst +0.879 ns (capture, ss); SRAM paths are estimates | R22 |
| Hold, every mode, ss, tt and ff | slack >= 0 | func and capture met, worst +0.021 ns (ff); shift missed, -0.441 ns at ss, -0.320 ns at tt, -0.224 ns at ff (`evt_grid_data` inputs); SRAM paths are estimates | R22 |
| Insertion delay through each controller | 3.5 ns core, 4.0 ns evt, within 0.15 ns | 4.187 ns core at ss (missed by four attempts: R07, R10, R12, R16a); 3.963 ns evt (met) | R22 |
| Skew | 0.6 ns per fast domain, 0.8 ns in shift | 0.801 ns core (missed by three attempts), 0.312 ns evt; shift 1.344 ns at ss (missed) | R22 |
| Head registers against `clk1` | lead 0.1 to 0.6 ns at ss and ff | 0.247 to 0.484 ns at ss, 0.123 to 0.210 ns at ff | R22 |
| Clock slew, port skew | 150 ps at tt, 0.5 ns | 170 ps, 2 pins over (missed); port skew 0.380 ns at most | R22 |
| Transition and capacitance | 1 ns at ss; SRAM data and control inputs 0.2 ns | no SRAM input over 0.2 ns and no output pin over; 27 clock pins over 1 ns at ss, worst 1.128 ns (missed) | R22 |
| Global routing | no overflow | 0 overflowing edges | R22 |
| Routing, antennas | no violation | 0 router violations, opens or shorts; 0 antenna nets | R22 |
| LVS | clean | passes | R22 |
| DRC | clean | passes (the kit's deck) | R22 |
| Power | reported | 125.0 mW on the workload at tt (81.3 mW in the SRAMs, an estimate) | R22 |
| Static IR drop | 3% per rail | 0.301% VGND, 0.295% VPWR | R22 |
| Gate-level bench on the final netlist | every run passes | passes | R22 |
| Equivalence, final netlist to synthesis and RTL | proved | passes | R22 |
| Crossings and structure | every crossing listed with its scheme | pass | R22 |
| Sustained rate, stall cycles | 0 | 0 | bench, RTL |
| Sustained rate, dropped hits | 0 | 0 | bench, RTL |
| Capacity | >= 1,000 hits per 1,000 core cycles | 1,980 | bench, RTL |
| Capture pattern, each domain | two pulses, none in the other, no runt | passes | capture-sim, routed netlist R22 |
| Scan | 16 balanced chains | 16 chains of 829 to 830 flops, flush passes | routed netlist R22 |
| Utilization | 45% at the start | 50.5% with the SRAMs on the routed layout | R22 |
| Die area | 6,140,000 to 6,200,000 µm² (locked) | 6,168,133 µm² | RTL freeze |
| Aspect ratio | 1.15 to 1.25 | 1.199 | RTL freeze |
| SRAM area | >= 2,276,000 µm² | 2,276,308 µm² | RTL freeze |
| Cells | at most 102,000 (1.5 x 68,000) | 56,882 after synthesis, 77,606 on the routed layout | R22 |
| Coverage | 90% lines and branches | 99.6% lines, 99.4% branches | R22 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | R22 |

## Tools

The project needs these installed tools:
- `signoff`, the sign-off command, which judges every check of the block;
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with
  `read_slang`);
- Verilator and Icarus Verilog;
- the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and
  `sky130_sram_macros`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the flow through global placement, the placed-design gate and its bad cases, and `signoff --early` |
| `make bench` | The testbench on the RTL through `signoff` |
| `make place` | Synthesis, floorplan, power grid, scan and placement at both corners |
| `make cts`, `make route`, `make finish` | Clock trees and repair; global and detailed routing with the ECO stage on the routed layout; fill and GDS |
| `make signoff` | The whole flow to GDS, `signoff run` on it (recorded in runs/signoff.csv) and the own checks |
| `make handoff` | After `make signoff`, from its layout and extraction, rebuilding neither: GDS, abstract LEF, netlists with and without supply pins, timing models at ss, tt and ff (each written in a session of its own), `signoff`'s SPEF of each corner and the mode constraints in build/handoff |
| `make handoff-check` | After `make handoff`: each view read once by the tool that uses it, and the slow model's arcs against the block's own timing (`make handoff-check-bad-cases` runs each check on its bad case) |
| `make scan-flush`, `make xcheck`, `make capture-sim`, `make clock-report` | Own checks (each has a `-bad-case` target that must be rejected) |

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
build/flow/views, which build/handoff does not hold. The run record "R22:
hand-off views and their load checks" gives the figures.

## Documents

The folder doc/ holds the block specification (floorplan, clocking, budgets,
derived sizes and synthesis settings), the interface and register map
(ports, pin edges, registers and the outcome of requests that meet), the
design review (the faults found in the plan and the test or run that covers
each) and the integration datasheet (clocks, insertion delay, resets, test
sequences, pins, power and hand-off views, with the figures of the run of
record). The folder
runs/ holds the table of runs and a record of each run that decided
something.
