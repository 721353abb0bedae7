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

The design is **not signed off**. The second `make signoff` from an empty
build (run R14, figures from commit 8a2111b; later commits add output
repeaters and antenna rounds to the ECO stage, tried in run R15, besides
documents) ended with SIGNOFF FAIL, but
every check of `signoff` now passes its own items except two, which stay
open in signoff/pending: 5 antenna nets and 2 output pins over the 1 ns
transition at ss. The verdict also counted seven checks that failed only on
pending rows for R13 faults that no longer occur; those rows are removed.
The project's clock report still misses the insertion targets and the
`clk_core` skew. The RTL is frozen (content of commit b98bb69), and the
outline is fixed from it: core 2,708.02 x 2,257.60 µm, die 2,719.06 x
2,268.48 µm (6,168,133 µm², aspect 1.199), from 473,470 µm² of synthesized
cells and 2,276,308 µm² of SRAMs at 45% starting utilization. That outline
is not yet among the locked limits.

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
  SRAM's `clk1` on an ungated tap fitted to its head registers (run R14).
- Global and detailed routing without overflow or router violations, the
  repair after the antenna diodes, the ECO stage on the routed layout
  (hold and slew on extracted parasitics, runs R14b and R14), DRC and LVS
  clean, GDS.
- On the final layout of run R14: setup and hold in every mode and corner,
  gate-level bench, equivalence with the synthesized netlist and the RTL,
  power (126.0 mW) and static IR drop (0.30%), clock slew and port skew.
- Own checks, each rejecting its bad case and each run by `make signoff`:
  scan flush and capture pattern (both pass on the final netlist of run
  R14), four-state reset check of the RTL, clock report.

Open (figures and causes in signoff/pending and the run records):
- 5 antenna nets after the ECO's antenna round, two of them into SRAM
  `din0` pins on met4.
- `out_data[38]` and `out_data[41]` at 1.192 and 1.109 ns of transition at
  ss: their wires cross the grid SRAM of engine 2 to the east edge.
- Both of these were cleared by a second ECO on the layout of run R14 (run
  R15: output repeaters and three antenna rounds), but its repeaters gave
  the netlist 39 loops, since both nets of each repeater took the port's
  name. The stage is mended (commit f1a2d78) and awaits a full run.
- Insertion delay, missed by three attempts on `clk_core` (best 3.976 ns
  against 3.5 ns, run R10); run R14 reads 4.145 ns on `clk_core` and
  4.152 ns on `clk_evt` (0.002 ns outside its band).
- Skew of `clk_core` 0.760 ns at ss on the routed layout against 0.6 ns,
  set by the SRAMs' `clk1` wires (0.597 ns on the tree).
- The hand-off views (`make handoff`, tried once at ss on the layout of
  run R11, not yet on R14).

## Targets and results

The targets of the requirements are compared with the latest measured
figures in the next table. Figures on the routed layout come from run R14,
the second `make signoff` from an empty build (started at commit c849799,
continued from the clock tree at commit 8a2111b, as its record lists).

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, every mode, ss, tt and ff | slack >= 0 | met; worst +1.469 ns (capture, ss) | R14 |
| Hold, every mode, ss, tt and ff | slack >= 0 | met; worst +0.027 ns (ff); shift between the domains +0.159 ns at ss | R14 |
| Insertion delay through each controller | 3.5 ns core, 4.0 ns evt, within 0.15 ns | 4.145 ns core, 4.152 ns evt at ss; best core 3.976 ns (R10); missed by three attempts | R14 |
| Skew | 0.6 ns per fast domain, 0.8 ns in shift | 0.760 ns core (missed), 0.337 ns evt; shift 0.760 ns at ss, 0.410 ns at ff | R14 |
| Head registers against `clk1` | lead 0.1 to 0.6 ns at ss and ff | 0.229 to 0.525 ns at ss, 0.109 to 0.247 ns at ff | R14 |
| Clock slew, port skew | 150 ps at tt, 0.5 ns | 134 ps; within 0.5 ns in every mode | R14 |
| Transition and capacitance | 1 ns at ss | 2 output pins over (1.192 ns worst) | R14 |
| Global routing | no overflow | 0 overflowing edges | R14 |
| Routing, antennas | no violation | 0 router violations, opens or shorts; 5 antenna nets | R14 |
| LVS | clean | passes | R14 |
| DRC | clean | passes (the kit's deck) | R14 |
| Power | reported | 126.0 mW on the workload at tt | R14 |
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
| Aspect ratio | 1.15 to 1.25 | 1.199 | RTL freeze |
| SRAM area | >= 2,276,000 µm² | 2,276,308 µm² | RTL freeze |
| Cells | at most 102,000 (1.5 x 68,000) | 56,882 after synthesis | R01, R14 |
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
