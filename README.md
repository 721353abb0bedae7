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

![Placement density of run R04](runs/r04_place.png)

Placement of run R04 at depth 6: eight SRAMs in two columns and four rows,
the engines' logic in the channels between them.

## Status

The design is **not signed off**. The RTL is frozen (commit b98bb69), and the
outline is fixed from it: core 2,708.02 x 2,257.60 µm, die 2,719.06 x
2,268.48 µm (6,168,133 µm², aspect 1.199), from 473,470 µm² of synthesized
cells and 2,276,308 µm² of SRAMs at 45% starting utilization. The flow
through placement and the clock tree is complete at full size on the
designed floorplan. The first full `make signoff` run from an empty build
(commit 648f059) has not finished yet, so routing, GDS and the sign-off
report have no figures here. The figures below name their run.

Closed:
- Specification, interface and register map, design review table (doc/).
- The whole RTL at `WINDOW_DEPTH` = 6 (run R01), frozen with the outline.
- Reference model and self-checking testbench, ten runs; `signoff run
  --only lock,design,bench,coverage,mutants` passes, and CI runs it, coverage
  included.
- Constraints for the three modes and a flow constraint file; the floorplan
  with a 400 µm central channel (run R08) and SRAM rows placed for global
  routing (run R09); scan replacement and 16 stitched chains; the
  placed-design gate; CI (run R03).
- Clock trees from both controllers with trunk lines and gate clones
  (run R10).
- Own checks: scan flush through all 16 chains, four-state reset check,
  capture pattern of each domain, and the clock report (insertion, skew in
  each mode at ss and ff, head registers against `clk1`, utilization), each
  rejecting its bad case.

Open:
- Insertion delay (3.98 ns on `clk_core`, 4.53 ns on `clk_evt` at ss against
  3.5 and 4.0 ns) and `clk_core` skew (0.624 ns against 0.6 ns), run R10.
- Routing, GDS, the full sign-off run and the hand-off views (`make
  handoff`), which wait for the routed layout.

## Targets and results

The targets of the requirements are compared with the latest measured
figures in the next table.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, every mode, ss | slack >= 0 | +0.741 ns (capture), +0.797 ns (func), +8.38 ns (shift), tree of R07 with placement parasitics | R09 |
| Hold, every mode, ss and ff | slack >= 0 | +0.049 ns or more in every mode, tree of R07 with placement parasitics | R09 |
| Insertion delay through each controller | 3.5 ns core, 4.0 ns evt, within 0.15 ns | 3.976 ns core, 4.528 ns evt at ss (missed) | R10 |
| Skew | 0.6 ns per fast domain, 0.8 ns in shift | 0.624 ns core (missed), 0.300 ns evt, 0.624 ns in shift at ss | R10 |
| Head registers against `clk1` | lead 0.1 to 0.6 ns at ss and ff | 0.284 to 0.553 ns at ss, 0.111 to 0.224 ns at ff | R10 |
| Static IR drop | 3% per rail | not measured yet | -- |
| Sustained rate, stall cycles | 0 | 0 | bench, RTL |
| Sustained rate, dropped hits | 0 | 0 | bench, RTL |
| Capacity | >= 1,000 hits per 1,000 core cycles | 1,980 | bench, RTL |
| Capture pattern, each domain | two pulses, none in the other, no runt | passes | capture-sim, placed netlist |
| Scan | 16 balanced chains | 16 chains of 831 to 832 flops | R09 |
| Aspect ratio | 1.15 to 1.25 | 1.199 | RTL freeze |
| SRAM area | >= 2,276,000 µm² | 2,276,308 µm² | RTL freeze |
| Cells | at most 102,000 (1.5 x 68,000) | 56,882 after synthesis | R01 |
| Gate-level bench from random and all-ones starts | every run passes | passes on the synthesized and placed netlists | R06 |
| Equivalence, netlist to synthesis and to RTL | proved | proved on the placed netlist (functional mode) | R06 |
| Crossings and structure | every crossing listed with its scheme | pass on the placed netlist | R06 |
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
