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

![Routed layout of run R19](runs/r19_layout.png)

Routed layout of run R19 (placement density drawn): eight SRAMs in two
columns and four rows with a 400 µm central channel, the engines' logic in
the channel and the row gaps, ingest and `u_occ_evt` on the west edge, the
event-stream pins on the east edge level with the middle row gap.

## Status

The design is **not signed off**. The run of record is R19, a
`make signoff` from an empty build at commit e0b893e (record "R19: make
signoff from an empty build at commit e0b893e"). It ended with SIGNOFF
FAIL on three checks:
- clocks: the `clk_evt` port drove `u_occ_evt`'s 9 sequencer registers
  with no tree cell between, and 4 clock pins were over 150 ps at tt
  (367 ps worst), behind one balance buffer shared by two registers
  450 µm apart;
- electrical: 360 SRAM data and control inputs over the 0.2 ns of the
  specification at ss (0.455 ns worst), 14 at tt;
- antenna: no net breaks a rule, so its pending row went.

Of the own checks, scan flush, the four-state reset check and the capture
simulation passed; the clock report failed on `clk_core` skew (1.066 ns),
shift skew (1.066 ns) and both insertion delays.

Commits after e0b893e change the flow in ways that no full run has yet
confirmed: the tree stage delays the registers of one unit in groups
within 100 µm and buffers the sequencer registers of `u_occ_evt`
(commit 1122d06, trial R21a at the tree stage), and the ECO stage sizes up
the drivers of the SRAM inputs (commit ad25858; trial R21b on R19's
layout, signed off: 1 SRAM input over 0.2 ns at ss, from 360). A balance of
whole clock units in the ECO stage, the third attempt on the `clk_core`
skew, was tried on R19's layout (trial R20t: skew 0.727 ns, hold
-0.184 ns) and withdrawn.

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
  extracted delays in the ECO stage (run R19: every head lead within 0.26
  to 0.46 ns at ss and 0.12 to 0.20 ns at ff); a latency budget of the
  trees by segment (`scripts/clock_budget.tcl`).
- On the final layout of run R19: global and detailed routing without
  overflow or router violations, no antenna net, DRC and LVS clean, GDS;
  setup and hold in every mode and corner, output transitions, gate-level
  bench, equivalence with the synthesized netlist and the RTL, power
  (125.7 mW) and static IR drop (0.30%), port skew.
- Own checks, each rejecting its bad case and each run by `make signoff`:
  scan flush and capture pattern (both pass on the final netlist of run
  R19), four-state reset check of the RTL, clock report.

Open (figures and causes in signoff/pending and the run records):
- A `make signoff` from an empty build at the last commit, to confirm the
  fixes of the clock tree and the SRAM input drivers.
- SRAM data and control inputs over 0.2 ns (360 at ss on R19, 1 on the
  trial R21b).
- Clock tree check and clock pin slew (R19), fixed at the tree stage.
- Insertion delay: `clk_core` missed by four attempts (4.238 ns against
  3.5 ns), `clk_evt` 4.156 ns against 4.0 ± 0.15 ns (0.13 ns lower on the
  tree of trial R21a, not yet routed); skew of `clk_core`
  missed by three attempts (1.066 ns on R19, 0.784 ns without its two far
  registers, against 0.6 ns); shift skew 1.066 ns against 0.8 ns.
- The hand-off views (`make handoff`, tried once at ss on the layout of
  run R11; it now takes `signoff`'s parasitics of each corner).

## Targets and results

The targets of the requirements are compared with the latest measured
figures in the next table. Figures on the routed layout come from run R19
(commit e0b893e), read by `signoff` and, for the clocks, by the clock
report on `signoff`'s parasitics. Figures on paths into or out of the
SRAMs rest on the macro's typical-only timing view, derated by 10%, and
are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, every mode, ss, tt and ff | slack >= 0 | met; worst +0.973 ns (capture, ss); SRAM paths are estimates | R19 |
| Hold, every mode, ss, tt and ff | slack >= 0 | met; worst +0.028 ns (ff); SRAM paths are estimates | R19 |
| Insertion delay through each controller | 3.5 ns core, 4.0 ns evt, within 0.15 ns | 4.238 ns core, 4.156 ns evt at ss (both missed); core missed by four attempts (R07, R10, R12, R16a) | R19 |
| Skew | 0.6 ns per fast domain, 0.8 ns in shift | 1.066 ns core (missed by three attempts), 0.380 ns evt; shift 1.066 ns at ss (missed) | R19 |
| Head registers against `clk1` | lead 0.1 to 0.6 ns at ss and ff | 0.261 to 0.454 ns at ss, 0.124 to 0.198 ns at ff | R19 |
| Clock slew, port skew | 150 ps at tt, 0.5 ns | 367 ps, 4 pins over (missed); port skew 0.442 ns at most | R19 |
| Transition and capacitance | 1 ns at ss; SRAM data and control inputs 0.2 ns | no output pin over; 360 SRAM inputs over 0.2 ns at ss, 14 at tt (missed) | R19 |
| Global routing | no overflow | 0 overflowing edges | R19 |
| Routing, antennas | no violation | 0 router violations, opens or shorts; 0 antenna nets | R19 |
| LVS | clean | passes | R19 |
| DRC | clean | passes (the kit's deck) | R19 |
| Power | reported | 125.7 mW on the workload at tt (81.3 mW in the SRAMs, an estimate) | R19 |
| Static IR drop | 3% per rail | 0.301% VGND, 0.297% VPWR | R19 |
| Gate-level bench on the final netlist | every run passes | passes | R19 |
| Equivalence, final netlist to synthesis and RTL | proved | passes | R19 |
| Crossings and structure | every crossing listed with its scheme | pass | R19 |
| Sustained rate, stall cycles | 0 | 0 | bench, RTL |
| Sustained rate, dropped hits | 0 | 0 | bench, RTL |
| Capacity | >= 1,000 hits per 1,000 core cycles | 1,980 | bench, RTL |
| Capture pattern, each domain | two pulses, none in the other, no runt | passes | capture-sim, routed netlist R19 |
| Scan | 16 balanced chains | 16 chains of 829 to 830 flops, flush passes | routed netlist R19 |
| Utilization | 45% at the start | 50.4% with the SRAMs on the routed layout | R19 |
| Die area | 6,140,000 to 6,200,000 µm² (locked) | 6,168,133 µm² | RTL freeze |
| Aspect ratio | 1.15 to 1.25 | 1.199 | RTL freeze |
| SRAM area | >= 2,276,000 µm² | 2,276,308 µm² | RTL freeze |
| Cells | at most 102,000 (1.5 x 68,000) | 56,882 after synthesis, 78,143 placed | R19 |
| Coverage | 90% lines and branches | 99.6% lines, 99.4% branches | R19 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | R19 |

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
| `make handoff` | After `make signoff`: GDS, abstract LEF, timing models at ss and ff, netlist, `signoff`'s SPEF of each corner and the mode constraints in build/handoff |
| `make scan-flush`, `make xcheck`, `make capture-sim`, `make clock-report` | Own checks (each has a `-bad-case` target that must be rejected) |

Builds go to `build/`, which may be a link to a cache folder. Every stage is
rebuilt when the content of its inputs changes.

## Documents

The folder doc/ holds the block specification (floorplan, clocking, budgets
and derived sizes), the interface and register map (ports, pin order,
registers and the outcome of requests that meet) and the design review (the
faults found in the plan and the test or run that covers each). The folder
runs/ holds the table of runs and a record of each run that decided
something.
