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
utilization. The flow runs at full size to a routed GDS (run R11). The
first `make signoff` from an empty build (run R13) is described in its
record. Sign-off checks on the routed layout of run R11 found the misses
listed in signoff/pending, and the flow was changed for the ones that it
can mend.

Closed:
- Specification, interface and register map, design review table (doc/),
  the review rows that this pass covers naming their runs.
- The whole RTL at `WINDOW_DEPTH` = 6 (run R01), frozen with the outline.
- Reference model and self-checking testbench, ten runs; `signoff run
  --only lock,design,bench,coverage,mutants` passes, and CI runs it with
  coverage (99.6% lines, 99.4% branches against 90%).
- Constraints for the three modes and a flow constraint file; the floorplan
  with a 400 µm central channel (run R08) and SRAM rows placed for global
  routing (run R09); scan replacement and 16 stitched chains; the
  placed-design gate; CI (run R03 and later).
- Clock trees from both controllers with trunk lines and gate clones (runs
  R10 and R12), global and detailed routing without overflow or router
  violations, antenna repair, GDS (run R11).
- Own checks, each rejecting its bad case and each run by `make signoff`:
  scan flush through all 16 chains and the capture pattern of each domain
  (both pass on the routed netlist of run R11), four-state reset check of
  the RTL, and the clock report (insertion, skew in each mode at ss and ff,
  head registers against `clk1`, utilization).

Open (figures and causes in signoff/pending and the run records):
- Insertion delay through each controller, missed by three attempts (runs
  R07, R10, R12): best 3.976 ns on `clk_core` and 4.470 ns on `clk_evt`
  at ss against 3.5 and 4.0 ns.
- Hold on the SRAM read-address pins at tt and ff, since `clk1` runs after
  the head registers; clock-pin transition at tt; slew after antenna
  diodes; two antenna violations at SRAM `din0` pins (run R11).
- The ECO stage on the routed database, and power and IR drop, which the
  full sign-off run measures. The hand-off views (`make handoff`) were
  written once, at ss, from the layout of run R11 (abstract LEF, timing
  model and netlist), not yet from a signed-off layout.

## Targets and results

The targets of the requirements are compared with the latest measured
figures in the next table. Figures on a routed layout come from run R11
(the clock tree of run R09, commit 2a2249e for the sign-off checks), the
others from the run they name.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, every mode, ss, tt and ff | slack >= 0 | func and shift met; capture -0.400 ns from `test_capture_sel` at ss (routed) | R11 |
| Hold, every mode, ss, tt and ff | slack >= 0 | -0.130 ns at tt and -0.110 ns at ff on SRAM `addr1`; -0.036 ns in shift at ss (routed) | R11 |
| Setup and hold after the final tree | slack >= 0 | setup +0.889 ns (capture, ss), hold +0.006 ns (shift, ff), placement parasitics | R13 |
| Insertion delay through each controller | 3.5 ns core, 4.0 ns evt, within 0.15 ns | best 3.976 ns core (R10), 4.470 ns evt (R12); 4.362 and 4.797 ns in the full run (missed) | R10, R12, R13 |
| Skew | 0.6 ns per fast domain, 0.8 ns in shift | 0.596 ns core, 0.299 ns evt, 0.596 ns shift (R12); 0.658 ns core in the full run | R12, R13 |
| Head registers against `clk1` | lead 0.1 to 0.6 ns at ss and ff | 0.267 to 0.562 ns at ss, 0.105 to 0.227 ns at ff | R13 |
| Global routing | no overflow | 0 overflowing edges | R11 |
| Detailed routing, DRC | no violation | 0 router violations; the kit's deck found none apart from the fill layers | R11 |
| LVS | clean | pins and ports match; database fill missing from the GDS (fixed: no fill) | R11 |
| Static IR drop | 3% per rail | not measured yet | -- |
| Sustained rate, stall cycles | 0 | 0 | bench, RTL |
| Sustained rate, dropped hits | 0 | 0 | bench, RTL |
| Capacity | >= 1,000 hits per 1,000 core cycles | 1,980 | bench, RTL |
| Capture pattern, each domain | two pulses, none in the other, no runt | passes | capture-sim, routed netlist R11 |
| Scan | 16 balanced chains | 16 chains of 829 to 830 flops, flush passes | routed netlist R11 |
| Aspect ratio | 1.15 to 1.25 | 1.199 | RTL freeze |
| SRAM area | >= 2,276,000 µm² | 2,276,308 µm² | RTL freeze |
| Cells | at most 102,000 (1.5 x 68,000) | 56,882 after synthesis | R01 |
| Equivalence, final netlist to synthesis | proved | proved on the routed netlist | R11 |
| Crossings and structure | every crossing listed with its scheme | structure passes; `test_capture_sel` entry added after R11 | R11 |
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
