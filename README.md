# Selenga-CFE

Selenga-CFE is the staggered-PRF color-flow velocity estimator of the ultrasound system ASIC,
hardened as an arrayable macro on IHP SG13G2 at 100 MHz. It takes one beamformed IQ gate sample
per cycle, accumulates the lag-T1 and lag-T2 autocorrelations and the power of every gate over
an ensemble of up to 16 firings in four two-port state SRAMs, extracts both phases with two
CORDICs, unfolds the velocity over the remainder table of the stagger ratio with a vote of eight
causal neighbors, and returns one 32-bit result per cycle. It also carries the chip's 128-bit
B-mode bus from its west edge to its east edge in exactly two cycles, so that four instances
abut in one row. `selenga_cfe_pair` is the small top of two abutted instances.

![Routed selenga_cfe, 1761.60 x 2199.96 um](runs/selenga_cfe_small.png)

## Status

Release 1.1 is commit bf92de5. It is release 1.0 (commit 84a4acf) with ECO 1, a metal-only
repair of the antenna rule at the SRAM address inputs, made by `make eco1` on the routed database
of 1.0, which `make` still rebuilds from the RTL, constraints and flow stages of 1.0. Run 16
built release 1.1 with `make signoff` from a clean checkout of that commit (every step passed,
the pair OPEN with only its `tool:` rows, exit 0), and run 17 passed the release bars of the
ECO's configuration on that build. The commits after bf92de5 change only this README, `doc/`
and `runs/`.

The block is **signed off**: the whole runs of `signoff/selenga_cfe.toml` (release 1.0) and of
`signoff/selenga_cfe_eco1.toml` (ECO 1, release 1.1) end in SIGNOFF PASS in run 16, and so does
the ECO's run with the release bars (`--release`, run 17). The pair `selenga_cfe_pair`,
rebuilt on the views of 1.1, is routed to GDS and its whole run ends in SIGNOFF OPEN with only `tool:` rows, so it is
**not signed off**. The RTL has not changed since commit d291d5e (`CANDIDATES` = 9), and the
outline is the one fixed at the first freeze (Selenga-CFE Specification, section 11.1).

ECO 1 places a Metal5 jumper beside each of the 13 SRAM pins of seven address nets and replaces
a Metal2 link by a Metal3 link on the tie net of the BIST address pins. It adds, removes, moves
and resizes no cell, and its [frozen] table holds ports, netlist, logic, clock tree, placement,
base layers, pins, pin order and outline, with Metal1, Via1, Via3, TopVia1 and TopMetal1
unchanged. The cause and the figures are in `runs/r15_eco1.rst`.

The figures below come from run 16 (release 1.1), whose block flow gave the netlist and figures
of runs 12 and 13 again. Timing, power and IR of the ECO equal those of release 1.0 to the last
digit. Run records are in `runs/`, and the pair's layout picture is `runs/selenga_cfe_pair.png`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock clk_cf / hclk | 10.0 / 20.0 ns | 10.0 / 20.0 ns | sign-off |
| Setup WNS, every mode and corner | >= 0 | +0.388 ns (func, slow) | sign-off |
| Hold WNS, every mode and corner | >= 0 | +0.058 ns (func, fast) | sign-off |
| clk_cf insertion delay, slow | <= 2.7 ns | 2.511 ns | flow/clock_report.tcl |
| clk_cf skew, all sinks with SRAM clocks, slow | <= 0.6 ns | 0.482 ns | flow/clock_report.tcl |
| Clock-pin slew, typical | <= 150 ps | 131.3 ps | sign-off |
| SRAM input hold, 332 pins | >= 0 | +0.30 ns slow, +0.10 ns fast | flow/clock_report.tcl |
| Slew, capacitance, fanout, port buffers | no violation | none | sign-off |
| Results per cycle, workload | >= 1.0 | 1.0 | sign-off |
| Power on the workload | | 58.8 mW | sign-off |
| Static IR drop, block, fed at the chip grid crossings | <= 2.5% | 0.094% VDD, 0.098% VSS | sign-off |
| Utilization at floorplan | 52% fixed the outline | 52.36% (56.6% routed) | flow/floorplan.py |
| Core outline, height / width | 1.25 | 1741.44 x 2177.28 um (1.2503) | flow/check_floorplan.py |
| Die, fixed at the first freeze | 3,875,000 to 3,876,000 um2 | 1761.60 x 2199.96 um, 3,875,450 um2 | sign-off |
| Placed cells | about 32,000 | 45,218 (33,078 logic cells) | sign-off |
| Vote loop after placement, slow | >= 0 | +0.519 ns first cycle, +1.441 ns second (run 11, same netlist) | flow/vote_loop.tcl |
| Router violations, antennas, DRC, LVS | 0 | 0, 0, 0 (3 of 3), 11 of 11 | sign-off |
| Antenna rule with the SRAMs' own ratio (kit's deck without diode credit) | no marker | none in the block or the pair (76 markers on 18 gate shapes in 1.0) | flow/antenna_probe.py |
| ECO 1: nets rerouted, cells added, removed, moved, resized | as the repair needs | 8, 0, 0, 0, 0 | sign-off |
| ECO 1: slack against release 1.0 | no worse than 10 ps | setup and hold unchanged | sign-off |
| Gate-level simulation, synthesized and final | every run | 24 of 24 | sign-off |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 95% | sign-off |
| Line and branch coverage | >= 90% | 99.8% / 99.75% | sign-off |
| Mutant equivalence proofs | every survivor | 3 of 3 proved | tests/formal |
| Scan chains, flushed | 9 | 9, every chain | tests/scan |
| Liberty against the routed block | within 100 ps | 67.6 ps slow, 53.6 typ, 40.2 fast | flow/views/check_liberty.py |
| Pair pass-through by abutment | every bit | 137 of 137, no added routing | flow/pair checks |
| Pair TopMetal2 spacing (TM2.bR) | >= 5 um beside wide lines | 13.16 um closest | flow/pair/check_tm2_spacing.py |
| Pair flat timing, link | >= 0 | setup +6.988 / hold +1.115 ns slow, +8.610 / +0.380 ns fast | flow/pair/flat_timing.tcl |
| Pair flat timing, every port path | >= 0 | setup +2.084 ns slow, hold +0.079 ns fast | flow/pair/flat_timing.tcl |
| Pair flat timing, every endpoint | >= 0 | setup +0.114 ns slow, hold +0.052 ns fast | flow/pair/flat_timing.tcl |
| Pair DRC, LVS, antenna, IR, levels, size | pass | pass (IR 0.024% VDD, 0.027% VSS of the 0.5% grid share) | sign-off |
| Pair hold at its inputs, block models | >= 0 | -1.833 ns slow, -0.892 ns fast (open, `tool:`) | sign-off |
| make ci on a clean clone | toward 20 min | 5 min 46 s alone, 7 min 4 s beside the block flow of run 16 | .ci/run |

Closed: the specification, interface and plan review, with the reviews of the first full pass
(cases L1 to L6) and of release 1.0 (cases V1 to V3); the reference model and generated cases;
the frozen RTL at 9 candidates; the block and pair testbenches; the block flow to GDS with its
scan chains, clock tree and views; the whole block sign-off of release 1.0 and its release run;
ECO 1 with its whole sign-off run and its release run; the antenna rule at the SRAM inputs, with
the probe failing on the GDS of 1.0 and clean on those of 1.1; the pair flow to GDS on the views
of 1.1; the four-state, scan shift, floorplan, IR feed point, Liberty, view set, vote loop, mutant
proof, abutment, twin-pin, TopMetal2 spacing and flat timing checks; `make views`, `make ci` side
by side and `make signoff` from a clean checkout.

Open: the pair's sign-off. Its open items are the rows of `signoff/pending` whose reasons start
with `tool:`, where the command cannot judge the pair through the block models:

| Pending row | Reason |
|---|---|
| `selenga_cfe_pair:parasitics:*` | tool: the 411 nets without parasitics are the `bm_*` bits joined by abutment, whose pins touch with no wire at this level, so extraction has nothing to annotate; `flow/pair/check_abutment.py` holds every bit joined with no added routing, and flat timing times the link |
| `selenga_cfe_pair:slack:hold/*` | tool: the pair has no registers of its own, so the port budgets stay on the ideal clock at the port, while the blocks' registers see `clk_cf` about 2.58 ns later at slow; hold at the pair inputs reads -1.83 ns slow, -1.25 ns typical and -0.89 ns fast against the block models; flat timing against the blocks' registers passes every port hold, at worst +0.414 ns slow and +0.079 ns fast |
| `selenga_cfe_pair:electrical:port_buffers` | tool: the 274 `bm_in` and `bm_out` ports are the blocks' own pins, joined by abutment; each meets a port buffer inside its block, which the block model does not show |

The row `lock_cells` is not a failure of the design: the locked limits plan 64,000 cells for the
block, where the specification plans about 32,000, so the size check allows twice the planned
netlist.

The antenna finding of release 1.0 is closed. The flow's antenna check leaves out the ratio
that each SRAM input's own wiring reaches inside the SRAM (72 to 82 on Metal2), so it passed
nine address inputs on eight nets whose gates the kit's deck without its diode credit marks at
213 to 277 against 200. Run 12 had named seven inputs on six nets, each taken as the input
nearest to a marker, and five of those six nets were wrong; the probe now maps every marked gate
through the SRAM's own layout. ECO 1 clears all of them, and the probe finds no marker in the
block or the pair of release 1.1 (Selenga-CFE Integration Notes, section 12.1).

`signoff` is the installed sign-off command, a tool that the project needs. Nothing in this
repository copies or wraps its checks. The antenna probe runs the kit's own deck with the three
edits that the sign-off command's closing notes give, as an own check outside the sign-off.

## Hand-off set

`make views` builds the hand-off set of release 1.1 from the ECO's database into
`build/selenga_cfe_views/`, checks that every file is present and complete, and holds every
boundary arc of the three Liberty models within 100 ps of the routed block. `make views-1.0`
builds and checks the set of release 1.0 from the block flow's database into
`build/selenga_cfe_views_1.0/`. The chip team's notes are in `doc/integration.rst`.

| File | Contents |
|---|---|
| `selenga_cfe.gds` | Final layout |
| `selenga_cfe.lef` | Abstract with pins, obstructions and supply pins |
| `selenga_cfe.v` | Final netlist |
| `selenga_cfe_slow_1p08V_125C.lib`, `_typ_1p20V_25C.lib`, `_fast_1p32V_m40C.lib` | Liberty models, each written in a session of its own corner |
| `selenga_cfe_slow_1p08V_125C.spef`, `_typ_1p20V_25C.spef`, `_fast_1p32V_m40C.spef` | Parasitics at the three corners |
| `selenga_cfe.sdc`, `selenga_cfe_func.sdc`, `selenga_cfe_shift.sdc` | Constraints of the models and of the modes func and shift |
| `selenga_cfe_pins.txt` | Pin-order file |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (function, arithmetic, pipeline, floorplan, clocking), interface (ports, registers, access rules), plan review, integration notes |
| `model/` | Bit-exact Python reference model and its unit tests |
| `tests/` | Case generator and the generated testbench cases (`tests/cases/`), scan shift and four-state checks, mutant equivalence proofs (`tests/formal/`) |
| `rtl/` | SystemVerilog, one module per file; `selenga_cfe` (parameter `CANDIDATES` = 9) and `selenga_cfe_pair` |
| `tb/` | Self-checking testbenches of the block and the pair |
| `constraints/` | SDC of both levels for the modes func and shift |
| `flow/` | OpenROAD Tcl stages under make, Python on OpenDB for floorplan, macros, pins, scan and checks, the antenna probe; `flow/pair/` for the pair |
| `eco/` | ECO 1 on the routed database of release 1.0: jumpers in Python on OpenDB, final checks in Tcl on OpenROAD |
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
| `make ci` | The test command: the step-rule selftest of `make signoff`, model tests, case regeneration check, four-state check, `signoff --only lock,design,bench,coverage,mutants` on the block and `--only design,bench,coverage` on the pair, the flow through placement with its checks, `signoff --early` on both levels, the floorplan and scan check, the IR feed point check, run side by side within the machine's cores with a log of each step in `build/ci/` |
| `make place` | Synthesis to detailed placement of `selenga_cfe` (databases in `build/selenga_cfe/`) |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make views` | The hand-off views of release 1.1, from the ECO's database, in `build/selenga_cfe_views/` (GDS, abstract LEF, netlist, Liberty and SPEF at slow, typical and fast, the SDC of the models and of the modes func and shift, the pin-order file), the check that every file of the set is present and complete with its selftest, and the Liberty check at the three corners |
| `make eco1` | ECO 1 on the final database of `build/selenga_cfe/` into `build/selenga_cfe_eco1/` (database, DEF, netlist, SDC, GDS, picture), with the antenna check at 0 with the kit's figures and with the SRAM ratio |
| `make views-1.0` | The hand-off views of release 1.0 from `build/selenga_cfe/` into `build/selenga_cfe_views_1.0/`, with the same checks |
| `make antenna-probe-release`, `antenna-probe-eco1`, `antenna-probe-pair-eco1` | The antenna probe (kit's deck without its diode credit, written into `build/antenna_probe/`): it must fail on the GDS of 1.0 with its 18 gate shapes, and pass on the ECO's and the pair's GDS |
| `make formal` | The equivalence proofs of the mutants that no legal stream can expose; `make formal-selftest` drops each input rule and expects a counterexample |
| `make signoff` | Both levels from RTL to GDS, ECO 1, the views of 1.1, the whole sign-off run of the block, the ECO and the pair, the antenna probes and every own check, side by side, with a summary of the steps in `build/signoff_steps/summary.txt`. It exits 0 when every step passes, except that the pair's sign-off may end OPEN while every pending row of the pair is a `tool:` row; `make signoff-steps-selftest` shows that rule refusing bad pending lists |

`build/` is a work folder and is never committed.
