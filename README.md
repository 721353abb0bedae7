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

The design is **not signed off**. The RTL, the testbench and the flow
through placement are complete at full size. The clock-tree stage has run
once (R07) and misses its insertion-delay, skew and hold targets. Routing,
GDS and a full sign-off run have not been made yet. The figures below come from
commit b98bb69 (RTL, bench, synthesis and placement) and faa006e (CI).

Closed:
- Specification, interface and register map, design review table (doc/).
- The whole RTL at `WINDOW_DEPTH` = 6, chosen from the cell counts of the
  first synthesis (run R01).
- Reference model and self-checking testbench, ten runs; `signoff run
  --only lock,design,bench,coverage,mutants` passes.
- Constraints for the three modes, the flow through placement on the
  designed floorplan, scan replacement and 16 stitched chains, the
  placed-design gate, CI (run R03).
- Own checks: scan flush through all 16 chains (placed netlist), four-state
  reset check (RTL), capture pattern of each domain (synthesized and placed
  netlists).

Open:
- Clock trees that meet the insertion-delay and skew targets, hold repair
  after the tree, routing, GDS and the hand-off views (`make cts` has run
  once, `make route` and `make finish` have not been run).
- The full sign-off run (`make signoff`) and every layout, timing and deck
  check that it holds.
- The hold check of SRAM read data at the head registers on the final layout.
- RTL freeze and the locked outline.

## Targets and results

The targets of the requirements are compared with the latest measured
figures in the next table.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, func and capture, ss, clk_core | slack >= 0 | +2.06 ns, placed, ideal clocks | R04 |
| Setup, func and capture, ss, clk_evt | slack >= 0 | +3.735 ns, placed, ideal clocks | R04 |
| Setup, shift, ss | slack >= 0 | +8.51 ns, placed, ideal clocks | R04 |
| Hold, every mode, ss and ff | slack >= 0 | -0.461 ns after the first tree and repair (missed) | R07 |
| Insertion delay through each controller | 3.5 ns core, 4.0 ns evt, within 0.15 ns | 6.195 ns core, 6.657 ns evt at ss (missed) | R07 |
| Skew | 0.6 ns per fast domain, 0.8 ns in shift | 0.924 ns core, 0.508 ns evt, 0.924 ns in shift at ss (core and shift missed) | R07 |
| Static IR drop | 3% per rail | 0.4% by hand estimate, not measured | specification, Power grid and IR drop |
| Sustained rate, stall cycles | 0 | 0 | bench, RTL |
| Sustained rate, dropped hits | 0 | 0 | bench, RTL |
| Capacity | >= 1,000 hits per 1,000 core cycles | 1,980 | bench, RTL |
| Capture pattern, each domain | two pulses, none in the other, no runt | passes | capture-sim, placed netlist |
| Scan | 16 balanced chains | 16 chains of 828 to 831 flops, flush passes | R04 |
| Aspect ratio | 1.15 to 1.25 | 1.199 | R04 |
| SRAM area | >= 2,276,000 µm² | 2,276,308 µm² | R04 |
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
| `make scan-flush`, `make xcheck`, `make capture-sim` | Own checks (each has a `-bad-case` target that must be rejected) |

Builds go to `build/`, which may be a link to a cache folder. Every stage is
rebuilt when the content of its inputs changes.

## Documents

The folder doc/ holds the block specification (floorplan, clocking, budgets
and derived sizes), the interface and register map (ports, pin order,
registers and the outcome of requests that meet) and the design review (the
faults found in the plan and the test or run that covers each). The folder
runs/ holds the table of runs and a record of each run that decided
something.
