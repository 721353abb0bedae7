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

![Routed layout of run R14](runs/r14_layout.png)

Routed layout of run R14 (placement density drawn): eight SRAMs in two
columns and four rows with a 400 µm central channel, the engines' logic in
the channel and the row gaps, ingest and `u_occ_evt` on the west edge.

## Status

The design is **not signed off**. The last layout taken through `signoff`
in full is that of run R14 (figures from commit 8a2111b), which ended with
SIGNOFF FAIL: every check passed its own items except 5 antenna nets and 2
output pins over the 1 ns transition at ss. Since then the block has
changed in ways that no full run has yet confirmed:
- the event-stream pins stand level with the middle SRAM row gap
  (commit b355573);
- every SRAM data and control input is held to 0.2 ns of transition at ss,
  derived in the specification, in place of 1.0 ns (commit 2838fbc); on the
  routed layout of R15, 403 pins miss it at ss;
- the ECO stage extracts with the kit's maximum and minimum RC rules, as
  `signoff` does, and resizes the `clk1` pads and insertion pads on those
  delays; the clock report reads `signoff`'s parasitics and counts only
  flops in the shift skew (commits 97fdd17 and ac94cf0).

Run R16, a `make signoff` from an empty build at commit ac94cf0, stopped at
global routing with 7,781 overflowing edges: the output stage had been
moved beside the pins with its event multiplexers, and drew the four
engines' event data and its scan chain wires through the row gap. Run R17
moved the registers alone and was stopped in its tree step, since the
chain wires still crossed the gap. From commit b355573 the output
registers are left to the placer. Run R18, a `make signoff` from an empty
build at b355573, passed global routing with no overflow, no antenna net
after the repair and the routing gate (register setup +1.592 ns at ss,
hold +0.050 ns at ff); it was in detailed routing when these figures were
written, so no run of record exists yet for the current commit.

The fourth attempt on the `clk_core` insertion delay (tree trial R16a),
designed from the latency budget of the specification, missed; the target
stays open with its budget line. The outline of RTL freeze is now among
the locked limits (die 6,168,133 µm², goal 6,140,000 to 6,200,000 µm²).

Closed:
- Specification, interface and register map, design review table (doc/),
  the review rows that the full runs cover naming their runs.
- The whole RTL at `WINDOW_DEPTH` = 6 (run R01), frozen with the outline.
- Reference model and self-checking testbench, ten runs; bench, coverage
  and mutants pass in `signoff` and in CI (99.6% of lines, 99.4% of
  branches against 90%).
- Constraints for the three modes and a flow constraint file; the
  floorplan with a 400 µm central channel (run R08), SRAM rows placed for
  global routing (run R09), and `u_occ_evt` beside the `clk_evt` pin (run
  R14); scan replacement and 16 stitched chains; the placed-design gate; CI.
- Clock trees from both controllers with trunk lines and gate clones; each
  SRAM's `clk1` on an ungated tap fitted to its head registers (run R14);
  a latency budget of the trees by segment (`scripts/clock_budget.tcl`).
- On the final layout of run R14: global and detailed routing without
  overflow or router violations, DRC and LVS clean, GDS; setup and hold in
  every mode and corner, gate-level bench, equivalence with the
  synthesized netlist and the RTL, power (126.0 mW) and static IR drop
  (0.30%), clock slew and port skew.
- Own checks, each rejecting its bad case and each run by `make signoff`:
  scan flush and capture pattern (both pass on the final netlist of run
  R14), four-state reset check of the RTL, clock report.

Open (figures and causes in signoff/pending and the run records):
- A `make signoff` from an empty build at one commit that passes: run R18
  is the next candidate.
- Antenna nets (5 on R14) and the event-stream output slews (2 on R14),
  each with a fix in the flow that no full run has confirmed.
- SRAM data and control inputs over the new 0.2 ns limit (403 at ss on
  R15), which the flow's repair now targets.
- Insertion delay: `clk_core` missed by four attempts (4.275 ns against
  3.5 ns on `signoff`'s parasitics of R15), `clk_evt` 4.201 ns against
  4.0 ns; skew of `clk_core` 0.854 ns against 0.6 ns (R15).
- The hand-off views (`make handoff`, tried once at ss on the layout of
  run R11; it now takes `signoff`'s parasitics of each corner).

## Targets and results

The targets of the requirements are compared with the latest measured
figures in the next table. Figures on the routed layout come from run R14
(commit 8a2111b), except the clock figures, which were read again on
`signoff`'s parasitics of run R15, whose layout is R14's with a second
ECO. Figures on paths into or out of the SRAMs rest on the macro's
typical-only timing view, derated by 10%, and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, every mode, ss, tt and ff | slack >= 0 | met; worst +1.469 ns (capture, ss); SRAM paths are estimates | R14 |
| Hold, every mode, ss, tt and ff | slack >= 0 | met; worst +0.027 ns (ff); shift between the domains +0.159 ns at ss; SRAM paths are estimates | R14 |
| Insertion delay through each controller | 3.5 ns core, 4.0 ns evt, within 0.15 ns | 4.275 ns core, 4.201 ns evt at ss; missed by four attempts on core (R07, R10, R12, R16a) | R15 |
| Skew | 0.6 ns per fast domain, 0.8 ns in shift | 0.854 ns core (missed), 0.381 ns evt; shift 0.788 ns at ss over flops | R15 |
| Head registers against `clk1` | lead 0.1 to 0.6 ns at ss and ff | 0.228 to 0.519 ns at ss on R15; the ECO stage's resizing gave 0.26 to 0.47 ns at ss, 0.13 ns or more at ff on the same layout | R15 |
| Clock slew, port skew | 150 ps at tt, 0.5 ns | 134 ps; within 0.5 ns in every mode | R14 |
| Transition and capacitance | 1 ns at ss; SRAM data and control inputs 0.2 ns | 2 output pins over (1.192 ns worst) on R14; 403 SRAM inputs over 0.2 ns on R15 | R14, R15 |
| Global routing | no overflow | 0 overflowing edges on R14 and R18; 7,781 on R16 | R14, R16, R18 |
| Routing, antennas | no violation | 0 router violations, opens or shorts; 5 antenna nets | R14 |
| LVS | clean | passes | R14 |
| DRC | clean | passes (the kit's deck) | R14 |
| Power | reported | 126.0 mW on the workload at tt (81.3 mW in the SRAMs, an estimate) | R14 |
| Static IR drop | 3% per rail | 0.300% VGND, 0.296% VPWR | R14 |
| Gate-level bench on the final netlist | every run passes | passes | R14 |
| Equivalence, final netlist to synthesis and RTL | proved | passes | R14 |
| Crossings and structure | every crossing listed with its scheme | pass | R14 |
| Sustained rate, stall cycles | 0 | 0 | bench, RTL |
| Sustained rate, dropped hits | 0 | 0 | bench, RTL |
| Capacity | >= 1,000 hits per 1,000 core cycles | 1,980 | bench, RTL |
| Capture pattern, each domain | two pulses, none in the other, no runt | passes | capture-sim, routed netlist R14 |
| Scan | 16 balanced chains | 16 chains of 829 to 830 flops, flush passes | routed netlist R14 |
| Utilization | 45% at the start | 50.4% with the SRAMs on the routed layout | R14 |
| Die area | 6,140,000 to 6,200,000 µm² (locked) | 6,168,133 µm² | RTL freeze |
| Aspect ratio | 1.15 to 1.25 | 1.199 | RTL freeze |
| SRAM area | >= 2,276,000 µm² | 2,276,308 µm² | RTL freeze |
| Cells | at most 102,000 (1.5 x 68,000) | 56,882 after synthesis | R01, R16 |
| Coverage | 90% lines and branches | 99.6% lines, 99.4% branches | signoff, RTL |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | signoff, RTL |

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
