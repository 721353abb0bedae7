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

![Routed layout of run R13](runs/r13_layout.png)

Routed layout of run R13 (placement density drawn): eight SRAMs in two
columns and four rows with a 400 µm central channel, the engines' logic in
the channel and the row gaps, ingest on the west edge.

## Status

The design is **not signed off**. The RTL is frozen (content of commit
b98bb69), and the outline is fixed from it: core 2,708.02 x 2,257.60 µm,
die 2,719.06 x 2,268.48 µm (6,168,133 µm², aspect 1.199), from 473,470 µm²
of synthesized cells and 2,276,308 µm² of SRAMs at 45% starting
utilization. The first `make signoff` from an empty build (run R13) reached
the GDS and the sign-off report. Its verdict was SIGNOFF FAIL. The misses
stand in signoff/pending with their figures, and the largest of them (the
SRAM read clock) has a first change in the clock hooks that is not yet
complete.

Closed:
- Specification, interface and register map, design review table (doc/),
  the review rows that this pass covers naming their runs.
- The whole RTL at `WINDOW_DEPTH` = 6 (run R01), frozen with the outline.
- Reference model and self-checking testbench, ten runs; bench, coverage
  and mutants pass in `signoff` and in CI (99.6% of lines, 99.4% of
  branches against 90%).
- Constraints for the three modes and a flow constraint file (sdc,
  constrained and exceptions pass); the floorplan with a 400 µm central
  channel (run R08) and SRAM rows placed for global routing (run R09);
  scan replacement and 16 stitched chains; the placed-design gate; CI.
- Clock trees from both controllers with trunk lines and gate clones,
  global and detailed routing without overflow or router violations, DRC
  and LVS clean, GDS (runs R10 to R13).
- Own checks, each rejecting its bad case and each run by `make signoff`:
  scan flush and capture pattern (both pass on the final netlist of run
  R13), four-state reset check of the RTL, clock report.

Open (figures and causes in signoff/pending and the run records):
- The gate-level bench and equivalence on the final netlist, which fail at
  the SRAMs' `clk1`. The hooks now take an ungated clock, but a tree run
  with it left head registers up to 1.15 ns behind `clk1`, so the `clk1`
  fit needs rework before the next full run.
- Insertion delay, missed by three attempts (best 3.976 ns and 4.470 ns
  against 3.5 and 4.0 ns); `clk_core` skew; the `clk_shift` path into
  `u_occ_evt`, which sets the shift skew, shift hold between the domains
  and port skew in shift.
- Slew after the antenna diodes and 22 antenna nets, where the repair after
  the diodes stops with `EST-0104`, and the ECO stage for them.
- Power and IR drop, which need the workload to pass on the final netlist;
  the hand-off views (`make handoff`, tried once at ss on the layout of run
  R11).

## Targets and results

The targets of the requirements are compared with the latest measured
figures in the next table. Figures on the routed layout come from run R13,
the first `make signoff` from an empty build (commits 648f059 to 6c61b1f,
listed in its record), whose verdict was SIGNOFF FAIL with 20 checks
passed.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, every mode, ss, tt and ff | slack >= 0 | func and shift met; capture -0.245 ns at ss from `test_capture_sel` | R13 |
| Hold, every mode, ss, tt and ff | slack >= 0 | func and capture met; shift -0.456 ns at ss, -0.041 ns at ff between the domains | R13 |
| Insertion delay through each controller | 3.5 ns core, 4.0 ns evt, within 0.15 ns | 4.246 ns core, 4.907 ns evt at ss; best 3.976 ns (R10) and 4.470 ns (R12); missed by three attempts | R13 |
| Skew | 0.6 ns per fast domain, 0.8 ns in shift | 0.691 ns core, 0.270 ns evt; shift 2.303 ns at ss, 0.844 ns at ff (missed) | R13 |
| Head registers against `clk1` | lead 0.1 to 0.6 ns at ss and ff | one register 0.608 ns at ss, the rest inside | R13 |
| Global routing | no overflow | 0 overflowing edges | R13 |
| Routing, antennas | no violation | 0 router violations, opens or shorts; 22 antenna nets | R13 |
| LVS | clean | passes | R13 |
| DRC | clean | passes (the kit's deck) | R13 |
| Static IR drop | 3% per rail | not measured: the workload run fails on the final netlist | R13 |
| Gate-level bench on the final netlist | every run passes | every run fails: SRAM `clk1` on a gated clock (hooks mended, not rerun) | R13 |
| Equivalence, final netlist to synthesis and RTL | proved | fails at the SRAMs' `clk1`, same cause | R13 |
| Crossings and structure | every crossing listed with its scheme | pass | R13 |
| Sustained rate, stall cycles | 0 | 0 | bench, RTL |
| Sustained rate, dropped hits | 0 | 0 | bench, RTL |
| Capacity | >= 1,000 hits per 1,000 core cycles | 1,980 | bench, RTL |
| Capture pattern, each domain | two pulses, none in the other, no runt | passes | capture-sim, routed netlist R13 |
| Scan | 16 balanced chains | 16 chains of 829 to 830 flops, flush passes | routed netlist R13 |
| Utilization | 45% at the start | 50.1% with the SRAMs on the routed layout | R13 |
| Aspect ratio | 1.15 to 1.25 | 1.199 | RTL freeze |
| SRAM area | >= 2,276,000 µm² | 2,276,308 µm² | RTL freeze |
| Cells | at most 102,000 (1.5 x 68,000) | 56,882 after synthesis | R01, R13 |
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
| `make cts`, `make route`, `make finish` | Clock trees and repair, global and detailed routing, fill and GDS |
| `make signoff` | The whole flow to GDS, `signoff run` on it (recorded in runs/signoff.csv) and the own checks |
| `make handoff` | GDS, abstract LEF, timing models at ss and ff, netlist, SPEF and mode constraints in build/handoff |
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
