# Selenga-CFE

Selenga-CFE is the staggered-PRF color-flow velocity estimator of the ultrasound system ASIC,
hardened as an arrayable macro on IHP SG13G2 at 100 MHz. It takes one beamformed IQ gate sample
per cycle, accumulates the lag-T1 and lag-T2 autocorrelations and the power of every gate over
an ensemble of up to 16 firings in four two-port state SRAMs, extracts both phases with two
CORDICs, unfolds the velocity over the remainder table of the stagger ratio with a vote of eight
causal neighbors, and returns one 32-bit result per cycle. It also carries the chip's 128-bit
B-mode bus from its west edge to its east edge in exactly two cycles, so that four instances
abut in one row. `selenga_cfe_pair` is the small top of two abutted instances.

![Routed selenga_cfe, 1761.60 x 2199.96 um](runs/selenga_cfe_routed.png)

![Routed selenga_cfe_pair, 3523.20 x 2294.46 um](runs/selenga_cfe_pair.png)

## Status

The block `selenga_cfe` is **signed off**: the whole run of `signoff run signoff/selenga_cfe.toml`
ends in SIGNOFF PASS. The pair `selenga_cfe_pair` is routed to GDS, and its whole run ends in
SIGNOFF OPEN, so it is **not signed off**. Every item it leaves open stands in `signoff/pending`.
The RTL is frozen at commit b5f6728, and `rtl/` has not changed since (section 11.1 of the
Selenga-CFE Specification). The block's figures below come from run 07, a `make signoff` from a
clean checkout of commit f0e80a1, whose block flow, RTL and constraints are those of the current
commit. The pair's come from run 08 at commit 8f0dea6, which added the pair's bridge fix and
testbench runs. Run 09 repeated `make signoff` from a clean checkout of e362cbf: the block's
figures came out the same, and 12 of 13 steps passed, the pair's sign-off ending OPEN. Run records
are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock clk_cf / hclk | 10.0 / 20.0 ns | 10.0 / 20.0 ns | sign-off |
| Setup WNS, every mode and corner | >= 0 | +0.376 ns (func, slow) | sign-off |
| Hold WNS, every mode and corner | >= 0 | +0.033 ns (fast) | sign-off |
| clk_cf insertion delay, slow | <= 2.7 ns | 2.192 ns | flow/clock_report.tcl |
| clk_cf skew, all sinks with SRAM clocks, slow | <= 0.6 ns | 0.464 ns | flow/clock_report.tcl |
| Clock-pin slew, typical | <= 150 ps | 141.0 ps | sign-off |
| Slew, capacitance, fanout, port buffers | no violation | none | sign-off |
| Results per cycle, workload | >= 1.0 | 1.0 | sign-off |
| Power on the workload | | 57.6 mW | sign-off |
| Static IR drop, block, fed at the chip grid crossings | <= 2.5% | 0.124% VDD, 0.110% VSS | sign-off |
| Utilization at floorplan | 52% | 51.99% (55.9% routed) | flow/check_floorplan.py |
| Core outline, height / width | 1.25 | 1741.44 x 2177.28 um (1.2503) | flow/check_floorplan.py |
| Die | | 1761.60 x 2199.96 um, 3,875,450 um2 | sign-off |
| Placed cells | about 32,000 | 43,019 (32,042 logic cells) | sign-off |
| Router violations, antennas, DRC, LVS | 0 | 0, 0, 0 (3 of 3), 11 of 11 | sign-off |
| Gate-level simulation, synthesized and final | every run | 24 of 24 | sign-off |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 95% | sign-off |
| Line and branch coverage | >= 90% | 99.8% / 99.75% | sign-off |
| Scan chains, flushed | 9 | 9, every chain | tests/scan |
| Liberty against the routed block | within 100 ps | 57.5 ps slow, 45.5 typ, 35.7 fast | flow/views/check_liberty.py |
| Pair pass-through by abutment | every bit | 137 of 137, no added routing | flow/pair checks |
| Pair TopMetal2 spacing (TM2.bR) | >= 5 um beside wide lines | 13.16 um closest | flow/pair/check_tm2_spacing.py |
| Pair flat timing, link | >= 0 | setup +7.268 / hold +0.978 ns slow, +8.708 / +0.312 ns fast | flow/pair/flat_timing.tcl |
| Pair flat timing, every port path | >= 0 | setup +1.920 ns slow, hold +0.071 ns fast | flow/pair/flat_timing.tcl |
| Pair DRC, LVS, levels | pass | pass | sign-off, run 08 |
| Pair mutants, all / control | >= 85% / 70% | 96.7% / 100% | sign-off, run 08 |
| Pair coverage, lines and branches | >= 90% | 100% / 100% | sign-off, run 08 |
| Pair hold at its inputs, block models | >= 0 | -1.62 ns slow, -0.75 ns fast (open, `tool:`) | sign-off, run 08 |

Closed: the specification, interface and plan review; the reference model and generated cases; the
full RTL, now frozen; the block and pair testbenches; the block flow to GDS with its scan chains,
clock tree and views; the whole block sign-off; the pair flow to GDS; the four-state, scan shift,
floorplan, IR feed point, Liberty, abutment, twin-pin, TopMetal2 spacing and flat timing checks;
`make signoff` from a clean checkout.

Open: the pair's sign-off. Three of its items are `tool:` rows, where the command cannot judge the
pair through the block models: hold at the pair inputs against an ideal port clock, the abutted nets
that have no wire to extract, and the port buffers inside the blocks. Flat timing stands in for the
first two. The locked limits plan no cell count for the pair, so its size check has no bar, and they
plan 64,000 cells for the block where the specification plans about 32,000 (`lock_cells`).

`signoff` is the installed sign-off command, a tool that the project needs. Nothing in this
repository copies or wraps its checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (function, arithmetic, pipeline, floorplan, clocking), interface (ports, registers, access rules), plan review |
| `model/` | Bit-exact Python reference model and its unit tests |
| `tests/` | Case generator and the generated testbench cases (`tests/cases/`) |
| `rtl/` | SystemVerilog, one module per file; `selenga_cfe` (parameter `CANDIDATES` = 8) and `selenga_cfe_pair` |
| `tb/` | Self-checking testbenches of the block and the pair |
| `constraints/` | SDC of both levels for the modes func and shift |
| `flow/` | OpenROAD Tcl stages under make, Python on OpenDB for floorplan, macros, pins, scan and checks; `flow/pair/` for the pair |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations of both levels; the `*.limits.toml` files are the specification's locked limits |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the installed tools of the IHP SG13G2 flow: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the
sign-off command `signoff`, which is the project's sign-off. The IHP SG13G2 kit is read from
`$PDK_ROOT/ihp-sg13g2`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, case regeneration check, four-state check, `signoff --only lock,design,bench,coverage,mutants` on the block and `--only design,bench,coverage` on the pair, the flow through placement with its checks, `signoff --early` on both levels, the floorplan and scan check, the IR feed point check |
| `make place` | Synthesis to detailed placement of `selenga_cfe` (databases in `build/selenga_cfe/`) |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make views` | The hand-off views of the routed block in `build/selenga_cfe_views/` (GDS, abstract LEF, netlist, Liberty and SPEF at slow, typical and fast, the SDC of the models and of the modes func and shift, the pin-order file), the check that every file of the set is present and complete with its selftest, and the Liberty check at the three corners |
| `make signoff` | Both levels from RTL to GDS, the views of the block, the whole sign-off run of each level and every own check, with a summary of the steps in `build/signoff_steps/summary.txt` |

`build/` is a work folder and is never committed.
