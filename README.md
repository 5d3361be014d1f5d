# Selenga-CFE

Selenga-CFE is the staggered-PRF color-flow velocity estimator of the ultrasound system ASIC,
hardened as an arrayable macro on IHP SG13G2 at 100 MHz. It takes one beamformed IQ gate sample
per cycle, accumulates the lag-T1 and lag-T2 autocorrelations and the power of every gate over
an ensemble of up to 16 firings in four two-port state SRAMs, extracts both phases with two
CORDICs, unfolds the velocity over the remainder table of the stagger ratio with a vote of eight
causal neighbors, and returns one 32-bit result per cycle. It also carries the chip's 128-bit
B-mode bus from its west edge to its east edge in exactly two cycles, so that four instances
abut in one row. `selenga_cfe_pair` is the small top of two abutted instances.

## Status

Release 1.4 is commit 29bba4f, the current release of the block. It repairs two faults of the RTL of releases 1.0 to 1.2
(design review, section 9) and is laid out anew by the flow of release 1.2 on the same outline,
ports, pins and pin order:

- the vote cleared its record of complete lines only when the generation bit of a sample
  differed from that of the previous result, so two activations with no result between them left
  the record in place and lines decided under another configuration voted (Selenga-CFE
  Specification, section 5.3). An activation pulse, delayed 22 cycles from the slot stage to the
  vote entry and held to the next result when it meets none, now clears the record;
- a read of HOLD_LOW in the transfer right after an APPLY returned the old holding register
  (Selenga-CFE Interface, section 4). HOLD_LOW and HOLD_HIGH now read the staging set while the
  copy into the holding register is under way.

The frozen RTL in `rtl/` stays as released, so that releases 1.0 to 1.2 still build from it. The
repair is `eco/fix1_rtl.patch`, which `make fix1-rtl` applies to a copy in
`build/selenga_cfe_fix1_rtl/`. `make fix1` builds it through the block flow to the tie cells
(`build/selenga_cfe_fix1_base/`) and the stages of 1.2 into `build/selenga_cfe_fix1/`, with one
setting of its own: the routed hold repair takes the `bm_in` inputs to 0.10 ns beyond the others
(`ECO_INPUT_HOLD_EXTRA`), since the first layout (run 45) read -0.012 ns of hold at fast at a
`bm_in` input of the pair's west copy in flat timing. The reference model counts activations for
the same rule.

The block of release 1.4 is **signed off**: its whole sign-off run ends SIGNOFF PASS in the working
tree with `--record` (run 46) and from a clean checkout (run 47, record 19 of 19 within 2%), and
its `--release` run beside the locked limits ends SIGNOFF PASS with 31 checks passed (run 48, on
the build of run 46). Its pair's sign-off ends OPEN on its three `tool:` rows only (runs 46 and
47). Run 47 is `make signoff` from a clean clone of commit 7cad053, moved forward to commit f0ddea1
during the run (the commits between them add the recorded rows of run 46, the coverage rows of the
releases on the frozen RTL with the rule that accepts them, and documents). It rebuilt the final
DEF (de4b3064) and netlist (a5f8be91) of run 46 byte for byte, and every step of release 1.4
passed, the pair's sign-off accepted OPEN on its `tool:` rows (24 of 26 steps pass, in 169
minutes). Its step `power1_signoff`, the sign-off of release 1.2, was stopped as it started,
because the rule that the run had loaded did not yet accept the coverage rows, and was run again on
the same build with the committed rule: it ended SIGNOFF OPEN with 27 checks passed, open only in
bench, coverage, mutants and gate-level runs on the four rows of the frozen RTL, and record 19 of
19, which the rule accepts (step exit 0 after 54 minutes). The figures below come from run 46 (the
working tree at commit 7cad053) unless a row names another run.

![Routed selenga_cfe, release 1.4, 1761.60 x 2199.96 um](runs/selenga_cfe_fix1.png)

| Figure | Release 1.2 (runs 25, 26) | Release 1.4 (run 46) |
|---|---|---|
| Synthesized cells (logic cells) | 41,800 (33,084) | 41,946 (33,148) |
| Scan flops, chains | 5,731, 9 | 5,750, 9 |
| Cells, cell area, utilization (routed) | 43,169, 757,996 um2, 55.8% | 43,291, 763,064 um2, 55.9% |
| Setup WNS / TNS, slow; hold, fast (flow) | +0.220 ns / 0; +0.100 ns | +0.010 ns / 0; +0.020 ns |
| Setup / hold, sign-off | +0.568 / +0.110 ns | +0.290 / +0.054 ns |
| clk_cf insertion / skew, slow | 1.937 / 0.446 ns | 1.976 / 0.456 ns |
| clk_cf insertion / skew, typical | 1.261 / 0.322 ns | 1.297 / 0.342 ns |
| clk_cf insertion / skew, fast | 0.854 / 0.240 ns | 0.890 / 0.260 ns |
| Padding buffers, routed hold buffers | 2, 42 | 41, 78 + 30 on `bm_in` |
| Vote loop, after recovery / final, slow | +0.415 / +0.320 ns | +0.494 / +0.431 ns (run 47) |
| Liberty against the routed block, slow / typ / fast | 57.0 / 45.1 / 36.3 ps | 65.7 / 51.0 / 38.1 ps |
| Power, clock network / all, workload of 1.1 | 7.544 / 53.487 mW | 7.739 / 53.984 mW (targets 9.6 / 56.0) |
| Static IR drop | 0.121% | 0.098% (1.17 mV) |
| Pair flat timing: setup slow / hold fast | +0.222 / +0.100 ns | +0.010 / +0.041 ns |
| Antenna probe, block / pair | no marker / no marker | no marker / no marker (run 47) |
| Pair: bits joined by abutment, TM2.bR closest | 137, 13.16 um | 137, 13.16 um (run 47) |
| Clock slew at register and SRAM clock pins, typical | 140.7 ps | 137.1 ps (run 47) |
| Whole sign-off of the block | SIGNOFF PASS (run 26) | SIGNOFF PASS, 30 checks passed (run 46, with `--record`) |
| Sign-off of the pair | OPEN on three `tool:` rows (run 26) | OPEN on the same three `tool:` rows only, levels passed (run 46 with `--record`, 26 checks passed; run 47, 27 passed with the record) |
| `make ci` on a clean clone, empty HOME | 13 of 13 steps | 26 of 26 steps in 1,208 s (commit 8b1e68a) |

The testbench's run `test=apply` with its two new checks passes on the repaired RTL and fails on
the frozen RTL; the repaired RTL passes every function check of the sign-off (design, bench,
coverage, mutants with the same three survivors as before, each proved equivalent by
`tests/formal`, gate-level simulation, equivalence and RTL checks), and the four-state check and
the activation probe (run record 44).

## Open items and pending rows

The pair's sign-off stays open on the rows of `signoff/pending` whose reasons start with `tool:`,
where the command cannot judge the pair through the block models. Each pair is recorded under a
name of its own (`selenga_cfe_pair-1.1`, `-1.2`, `-compact` and `-1.4`). The three rows were
tried again on the pair of 1.4 (run 46) and fail as before:

| Pending row | Reason |
|---|---|
| `selenga_cfe_pair:parasitics:*` | tool: 411 of 1,119 loaded nets have no parasitics at each corner (runs 27, 31, 39 and 46); they are the `bm_*` bits joined by abutment, whose pins touch with no wire at this level, so extraction has nothing to annotate; `flow/pair/check_abutment.py` holds all 137 bits joined with no added routing, and flat timing times the link |
| `selenga_cfe_pair:slack:hold/*` | tool: the pair has no registers of its own, so the port budgets stay on the ideal clock at the port, while the blocks' registers see `clk_cf` later; against the block models, hold at the pair inputs reads -1.602, -1.039 and -0.719 ns at slow, typical and fast at `west_iq_i[11]` on the pair of 1.4 (run 46), -1.284, -0.851 and -0.597 ns on the pair of 1.2 (run 31, as run 26) and -1.833, -1.248 and -0.892 ns on the pair of 1.1 (run 27); flat timing against the blocks' registers passes every port hold, by +0.041 ns at fast on the pair of 1.4 (run 46) |
| `selenga_cfe_pair:electrical:port_buffers` | tool: the 274 `bm_in` and `bm_out` ports without a buffer at this level (runs 27, 31, 39 and 46) are the blocks' own pins, joined by abutment; each meets a port buffer inside its block, which the block model does not show |

The locked rows of run `test=apply` (bench, gate-level runs and the unmutated runs of the mutant
check) stand for `selenga_cfe`, `selenga_cfe_eco1`, `selenga_cfe_power1` and
`selenga_cfe_compact`, which keep the frozen RTL and fail that run on its two faults. The
coverage check needs every run to pass and fails with it (item `coverage:run`), which the locked
list does not name, so the project's list adds a row for it to each of the four. The row
`selenga_cfe_compact:frozen:logic` stays open with the derivative (section below). The row
`lock_cells` is not a failure of the design: the locked limits plan 64,000 cells for the block,
where the specification plans about 32,000, so the size check allows twice the planned netlist.

Weaknesses that stay open:

- The testbench cannot see an activation delay one cycle short or long (design review, case W1).
  `make activation-probe` stands in: it probes a copy of the vote in every testbench run, and
  its selftest catches 21 and 23 cycles.
- Release 1.4 is built by the stage scripts of 1.2 with their settings, so it keeps their two
  lapses: the CTS stage lost 52 escaped register names in the lookup of the cells that it holds
  (STA-0349; 49 in 1.2), and the routed stage five escaped diode nets and six drivers (STA-0361,
  STA-0349; one and one in 1.2), so those cells and nets were not held through the repairs
  (run 46). The derivative's `HELD_NETS_STRICT` finds them as database objects, and is not set
  for 1.4.
- Pair flat setup at slow is +0.010 ns in release 1.4 (run 46), against +0.222 ns in 1.2, on a
  CORDIC stage register of the west copy.
- Release 1.2 did not rebuild byte for byte in run 47. From equal databases after placement
  repair, the mirroring step of detailed placement turned 14,841 instances in run 47 and 14,840
  in runs 26 and 44, so the final DEF of 1.2 differs (9c9452f0 against 4aaa2437, flow setup
  +0.120 ns against +0.220 ns). The same stage from the same database gave 14,840 twice in the
  working tree, once with an empty HOME, and once from the clean clone's scripts, so the cause
  was not found. Release 1.4 rebuilt byte for byte in the same run.

## Releases 1.2, 1.1 and 1.0

Since the testbench gained the two checks of run `test=apply`, the sign-off runs of releases 1.0
to 1.2 and of the compact derivative, which keep the frozen RTL, fail that run (and its
gate-level runs) on the two faults that release 1.4 repairs. Their rows of `signoff/pending` are
the locked ones with the coverage rows, and `make signoff` accepts their runs OPEN on those rows
alone. The figures of
this section are those of the releases as they were signed off.

Release 1.2 is commit 4513916, built and signed off by `make signoff` from a clean checkout
(run 26). It recovers clock power on the frozen RTL (commit d291d5e, `CANDIDATES` = 9) and the
synthesized netlist of release 1.1, with the same ports, pins, pin order, outline, macro
placement and logic: gate copies bounded by load instead of one for every five registers, held
to their bound after legalization, a tree of one level fewer, SRAM clock taps, padding decided
on the routed and extracted clock arrivals, power recovery with the scan controls held low
followed by setup and then hold repair, delay cells at the SRAM inputs moved beside them,
drivers near their slew or capacitance limit upsized on the routed block, and a tie cell of its
own for each BIST address pin that reaches its gate only on Metal3 (Selenga-CFE Specification,
section 12.2). `make power1` builds it into `build/selenga_cfe_power1/` from the placed tie
cells of the block flow. Commits after 4513916 change its stage scripts only behind settings of
the derivative, off for 1.2. Run 43 rebuilt 1.2 from its synthesized netlist with the scripts
of commit 1a32baa, and its final DEF and netlist equal those of run 26 byte for byte (run record
37; run 36 did the same for the stages of 1.2 with earlier scripts).

Run 26 was `make signoff` from a clean clone of commit 4e71ccf, moved forward to commit 4513916
during the flow of 1.2 and before any sign-off step; the commits between them change only
`runs/signoff.csv`, the specification and run records. Its `--release` run beside the locked
limits ran on the same build. Run 25, a copy of the build of run 24 taken forward with the same
flow, gave the same final netlist and DEF byte for byte and wrote the figures of record.

The block of release 1.2 is **signed off**: the whole run and the `--release` run of
`signoff/selenga_cfe_power1.toml` end SIGNOFF PASS (run 26). The pair `selenga_cfe_pair`,
rebuilt on the views of 1.2, is routed to GDS and its sign-off ends OPEN on its three `tool:`
rows only (below). Release 1.1 is commit bf92de5 (release 1.0, commit 84a4acf, with ECO 1),
signed off in runs 16 and 17; `make signoff-1.1` repeats its whole sign-off as in run 16 and was
not run again in this job. The outline is the one fixed at the first freeze (Selenga-CFE
Specification, section 11.1).

Release 1.2 spends 7.54 mW in its clock network and 53.49 mW in all on the workload of 1.1,
against 12.83 mW and 58.84 mW in release 1.1 (run 16) and the targets of 9.6 mW and 56.0 mW. The
table gives the power by class, from `flow/power_classes.tcl` on the sign-off's own power report.

| Class | 1.1 (run 16) | 1.2 (run 25) |
|---|---|---|
| Clock gates | 4.236 (1,799) | 3.241 (1,286) |
| Trunk and tree buffers | 2.918 (364) | 2.370 (202) |
| Leaf buffers | 0.312 (80) | 0.184 (39) |
| Padding buffers | 2.984 (1,148) | 0.005 (2) |
| SRAM clock taps | none | 0.028 (6) |
| Clock wire | 2.378 | 1.715 |
| **Clock network** | **12.828** | **7.544** |
| Registers | 10.893 (5,731) | 10.879 (5,731) |
| Logic | 8.132 | 8.149 |
| Delay cells | 0.501 (894) | 0.432 (680) |
| SRAMs | 26.486 (6) | 26.484 (6) |
| **All** | **58.839** | **53.487** |

Run 25 and run 26 built the same layout; the sign-off figures below come from run 26 unless a
row names another run. Run records are in `runs/`, and the pair's layout picture is
`runs/selenga_cfe_pair.png`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock clk_cf / hclk | 10.0 / 20.0 ns | 10.0 / 20.0 ns | sign-off |
| Clock network power, workload of 1.1 | <= 9.6 mW | 7.54 mW (12.83 mW in 1.1) | sign-off `clock_power_mw` |
| Total power, workload of 1.1 | <= 56.0 mW | 53.49 mW (58.84 mW in 1.1) | sign-off `power_mw` |
| Setup WNS, every mode and corner | >= 0 | +0.568 ns (func, slow) | sign-off |
| Hold WNS, every mode and corner | >= 0 | +0.110 ns (fast) | sign-off |
| clk_cf insertion delay, slow (typical, fast) | <= 2.6 ns (limit 2.7) | 1.937 ns (1.261, 0.854) | flow/clock_report.tcl |
| clk_cf skew, all sinks with SRAM clocks, slow (typical, fast) | <= 0.6 ns | 0.446 ns (0.322, 0.240) | flow/clock_report.tcl |
| Clock-pin slew at register clock pins, typical | <= 150 ps | 135.3 ps | sign-off |
| Clock slew at register and SRAM clock pins, typical (slow, fast reported) | <= 150 ps | 140.7 ps (218.5, 92.8) | flow/power1/clock_slew.tcl |
| SRAM input hold, 332 pins, slow / fast | >= 0 | +0.290 / +0.100 ns (flow extraction) | flow/clock_report.tcl |
| Slew, capacitance, fanout, port buffers | no violation | none | sign-off |
| Gate copies, tree buffers, leaf buffers, padding, delay cells | as the plan | 1,286, 202, 39, 2, 680 (1.1: 1,799, 364, 80, 1,148, 894) | power by class, run 25 |
| Results per cycle, workload | >= 1.0 | 1.0 | sign-off |
| Static IR drop, block, fed at the chip grid crossings | <= 2.5% | 0.121% (1.45 mV) | sign-off |
| Die, fixed at the first freeze | 3,875,000 to 3,876,000 um2 | 1761.60 x 2199.96 um, 3,875,450 um2 | sign-off |
| Interface of 1.1: ports, logic, pins, pin order, outline | unchanged | 5 of 5 kept | sign-off [frozen] |
| Vote loop, slow, after recovery / final | >= 0 | +0.415 / +0.320 ns first cycle | flow/vote_loop.tcl |
| Router violations, antennas, DRC, LVS | 0 | 0, 0, 0 (3 of 3), 11 of 11 | sign-off |
| Metal3-gated BIST address pins alone on their tie nets | 24 of 24 | 24 of 24 | flow/power1/check_own_ties.py |
| Antenna rule with the SRAMs' own ratio (kit's deck without diode credit) | no marker | none in the block or the pair (76 markers on 18 gate shapes in 1.0) | flow/antenna_probe.py |
| Gate-level simulation, synthesized and final | every run | 24 of 24 | sign-off |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 95% | sign-off |
| Scan chains, flushed | 9 | 9, every chain | tests/scan |
| Liberty against the routed block | within 100 ps | 57.0 ps slow, 45.1 typ, 36.3 fast | flow/views/check_liberty.py |
| Pair pass-through by abutment | every bit | 137 of 137, no added routing; twins 137; TM2.bR closest 13.16 um | flow/pair checks |
| Pair flat timing, every endpoint | >= 0 | setup +0.222 ns slow, hold +0.100 ns fast | flow/pair/flat_timing.tcl |
| Pair sign-off | PASS or only `tool:` rows | OPEN on the three `tool:` rows only, 27 checks passed, record 16 of 16 | sign-off |
| make ci on a clean clone | toward 20 min | 8 min 3 s (13 of 13 steps, 481 s), commit 4513916, empty HOME, beside run 26's last steps | .ci/run |

Closed: the specification, interface and plan review, with the reviews of the first full pass
(cases L1 to L6), of release 1.0 (cases V1 to V3) and of the clock plan of release 1.2 (cases P1
to P4 and C1 to C8); the reference model and generated cases; the frozen RTL at 9 candidates;
the block and pair testbenches; releases 1.0, 1.1 and 1.2 with their sign-off and release runs;
the clock power of 1.1 by class (run 18) and of 1.2 (run 25); the antenna probe with no marker
in the block or the pair of 1.2; the Liberty views of 1.2; the scan shift, vote loop, floorplan,
IR feed point and CI checks on 1.2.

Open: the pair's three `tool:` rows (below), tried again in runs 26, 27 and 31 with the same
result. Two lapses of the 1.2 flow are left in place, since release 1.2 is built as released: its
CTS stage passes the cells that it holds through power recovery to a name lookup, which lost 49
escaped register names in run 26 (STA-0349), and its routed stage lost two escaped diode nets and
their drivers in the same way (STA-0361, STA-0349), so those cells and nets were not held. The
derivative finds them as database objects (design review, case R3). `make signoff-1.2` repeats
the whole sign-off of 1.2 and was not run in this job.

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

## Compact derivative (not released)

The compact derivative, planned as release 1.3, is the same block at 60% utilization, `selenga_cfe_compact`: die
1,646.88 x 2,056.32 um (3,386,512 um2, 12.6% smaller, a row of four 6,588 um wide instead of
7,046), on the frozen RTL (commit d291d5e, `CANDIDATES` = 9), the synthesized netlist, the ports,
pin order, pin sides and layers, the twin rule, the macro arrangement and the clock plan and
repairs of 1.2 (Selenga-CFE Specification, section 14). It is **not released and not signed
off**: this README's figures of the derivative come from run 35, built in the working tree with
the block flow of commit 5e13c1f, and run 40 rebuilt it with the chain-list scripts of run record
37 (before the band split of the tree was written) to an equal GDS, record for record apart from
the header dates. Its work ended without a release, and `make signoff-compact` runs its steps
beside those of release 1.2. It keeps the frozen RTL with the two faults that release 1.4
repairs.

![Routed selenga_cfe_compact, 1646.88 x 2056.32 um](runs/selenga_cfe_compact.png)

The derivative is routed to GDS (run 35) with the settings of section 14.9 of the specification.
The table compares it with release 1.2 (flow figures of the final database unless a row names the
sign-off; release 1.2 from runs 25 and 26).

| Figure | Release 1.2 | Derivative (run 35) |
|---|---|---|
| Die, utilization at floorplan | 1,761.60 x 2,199.96 um, 52.36% | 1,646.88 x 2,056.32 um, 60.01% |
| Cells, cell area, placed density over the rows | 43,169, 757,996 um2, 40.1% | 41,990, 738,448 um2, 47.4% |
| Global-route overflow | 0 | 0 |
| Setup WNS / TNS, slow; hold, fast (flow) | +0.220 ns / 0; +0.100 ns | +0.440 ns / 0; +0.100 ns |
| Setup / hold, sign-off | +0.568 / +0.110 ns | +0.636 / +0.106 ns |
| clk_cf insertion / skew, slow | 1.937 / 0.446 ns | 1.896 / 0.455 ns |
| clk_cf insertion / skew, typical | 1.261 / 0.322 ns | 1.241 / 0.325 ns |
| clk_cf insertion / skew, fast | 0.854 / 0.240 ns | 0.855 / 0.253 ns |
| Gate copies, load-fit copies, leaf, padding | 1,187 + 99, 39, 2 | 1,223 + 89, 40, 9 |
| Clock slew at clock pins, typical (slow, fast reported) | 140.7 ps (218.5, 92.8) | 136.9 ps (213.0, 88.6) |
| SRAM input hold, 332 pins, slow / fast | +0.290 / +0.100 ns | +0.310 / +0.100 ns |
| Vote loop, after recovery / final | +0.415 / +0.320 ns | +0.451 / +0.441 ns |
| Stage registers from their pins (limit 110 um) | n/a | 89.6 um at most (mean 49.6) |
| Wire length | 2.969 m | 2.779 m |
| Liberty against the routed block, slow / typ / fast | 57.0 / 45.1 / 36.3 ps | 59.5 / 44.2 / 38.1 ps |
| Power, clock network / all, workload of 1.1 | 7.544 / 53.487 mW | 7.625 / 51.994 mW (goals 9.6 / 56.0) |
| Static IR drop | 0.121% | 0.072% |
| Antenna probe, block / pair | no marker / no marker | no marker / no marker |
| Pair: bits joined by abutment, twins, TM2.bR closest | 137, 137, 13.16 um | 137, 137, 13.16 um |
| Pair flat timing, every endpoint: setup slow / hold fast | +0.222 / +0.100 ns | +0.440 / +0.095 ns |
| Clock-pin slew at register clock pins, typical, sign-off | 135.3 ps | 132.1 ps |
| Whole sign-off of the block | SIGNOFF PASS (run 26) | SIGNOFF FAIL, 29 passed, failed only [frozen] logic (run 35, with `--record`) |
| Sign-off of the pair | SIGNOFF OPEN on its three `tool:` rows (run 26) | SIGNOFF FAIL on `levels` (the block's report of run 35 says FAIL) and OPEN on the same three `tool:` rows (run 39, with `--record`) |


Done for the derivative (each with its run record or test):

- The findings of the review of 1.2 (design review, section 6): the `tool:` reasons and the
  integration notes give the figures of the latest runs (27 and 31); each release's pair is
  recorded under a name of its own (`selenga_cfe_pair-1.1`, `-1.2`, `-compact`), and the 1.1
  pair's record check fails on the shared rows and passes 16 of 16 on its own (run 27); held
  nets and cells are found as database objects under `HELD_NETS_STRICT`, and
  `make -C flow/power1 held-nets-selftest` stops on a name that matches nothing.
- The plan and its reviews (design review, section 7): K1 (the grid stage stops on a row segment
  crossed by one supply net; `make -C flow/compact grid-selftest` removes the west margin's VSS
  straps and sees it stop on 328 segments), K2 (the stage registers are spread over the margin
  rows and held within 110 um of their pins by `make -C flow/compact check-stages`), and the
  fresh review's cases F1 to F5.
- The derivative's flow (`make compact`, `flow/compact/`), its sign-off configuration with its own
  feed points (1,394 on VDD, 1,353 on VSS), its floorplan and scan check, `make views-compact`,
  the pair and antenna targets, and `make signoff-compact` with the steps of 1.2 and of the
  derivative side by side.
- CI runs the derivative through placement with its checks and `signoff --early`: 16 of 16 steps
  in 678 s on a clean clone of commit ec83139 with an empty HOME (634 s at commit 8be3477).
- The stage scripts of 1.2 with every change for the derivative rebuild the final DEF and netlist
  of release 1.2 byte for byte (run 36 for the stages of 1.2, run 43 from the synthesized netlist
  with the scripts of commit 1a32baa).
- The sign-off of the pair of two derivatives ran with `--record` (run 39) and ends SIGNOFF FAIL
  on `levels` only, since the derivative's own report fails: its 14 figures are the rows
  `selenga_cfe_pair-compact` of `runs/signoff.csv`, and its three `tool:` rows were tried again
  and fail as on the pairs of 1.1 and 1.2 (hold at the pair inputs through the models -1.368 /
  -0.887 / -0.612 ns at slow / typical / fast; flat timing +0.095 ns at fast, run 35).
- Chains in the order of another layout's chain list (`SCAN_CHAIN_ORDER`, stitched before or
  after global placement by `SCAN_ORDER_BEFORE_PLACE`) and a clock tree split at the SRAM rows
  (`CLOCK_BAND_SPLIT`) are settings of the flow, off by default; the stitching stops on a chain
  list that does not match the netlist, seen once on a list with one line removed (run record
  37).

Open for the derivative:

- The derivative's [frozen] table keeps the logic of 1.2, and the check fails on 5,311 registers
  whose scan input differs: the derivative stitches its nine chains by its own placement, so each
  register follows another one in its chain than in 1.2 (pending row
  `selenga_cfe_compact:frozen:logic`). Equivalence with the synthesized netlist and the RTL passes.
  Four runs kept the chain order of 1.2 and none closed (run record 37): stitched after placement
  the chains took 341 mm of wiring against 103 mm and the routed tree read 0.755 ns of skew
  (run 37); stitched before placement the global route's overflow iterations over the SRAM rows
  lengthened the tree to 0.971 ns of skew, 0.660 ns after 343 padding buffers (run 38); with the
  tree split at the SRAM rows the clock held (0.570 ns routed, one padding buffer) but the vote
  loop read -1.010 ns through a signal net lengthened over the rows (run 41); and stitched after
  placement with the split tree, the global route ended with 93 congested gcells (run 42).
- Three weaknesses found by those runs (design review, section 8): seven nets of the tree of 1.2
  must cross an SRAM (D1); the region adjustments of the margin strips take Metal2 and Metal3
  capacity away instead of leaving more, and underflow on 111 Metal3 gcell edges to 65,533 tracks
  (D2, run 35 was routed so); and the routed stage's repairs stop on a held antenna-diode net
  (D3, RSZ-3009 in run 37, ODB-0372 in run 41).
- The derivative's sign-off ran once, with `--record` (run 35). Its whole run without `--record`
  and its `--release` run have not been made, and the pair's sign-off ends FAIL on `levels`
  until the derivative's own sign-off passes.
- No `make signoff-compact` has been run from a clean checkout. Until the [frozen] logic of the
  derivative is met, that run fails at its `compact_signoff` step.

## Hand-off set

`make views-1.4` builds the hand-off set of release 1.4 from `build/selenga_cfe_fix1/` into
`build/selenga_cfe_views_1.4/`, checks that every file is present and complete, and holds every
boundary arc of the three Liberty models within 100 ps of the routed block. `make views` builds
and checks the set of release 1.2 from `build/selenga_cfe_power1/` into
`build/selenga_cfe_views/`. `make views-1.1`
builds and checks the set of release 1.1 from the ECO's database into
`build/selenga_cfe_views_1.1/`, and `make views-1.0` the set of release 1.0 into
`build/selenga_cfe_views_1.0/`. `make views-compact` builds and checks the same set of the
compact derivative from `build/selenga_cfe_compact/` into `build/selenga_cfe_views_compact/`
(not released). The chip team's notes are in `doc/integration.rst`.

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
| `tests/` | Case generator and the generated testbench cases (`tests/cases/`), scan shift and four-state checks, the activation probe of release 1.4, mutant equivalence proofs (`tests/formal/`) |
| `rtl/` | SystemVerilog, one module per file; `selenga_cfe` (parameter `CANDIDATES` = 9) and `selenga_cfe_pair`, as frozen for releases 1.0 to 1.2 (release 1.4 patches a copy) |
| `tb/` | Self-checking testbenches of the block and the pair |
| `constraints/` | SDC of both levels for the modes func and shift |
| `flow/` | OpenROAD Tcl stages under make, Python on OpenDB for floorplan, macros, pins, scan and checks, the antenna probe, the power breakdown by class; `flow/power1/` for the stages of release 1.2; `flow/fix1/` for release 1.4 on the repaired RTL; `flow/compact/` for the settings and checks of the compact derivative; `flow/pair/` for the pair |
| `eco/` | ECO 1 on the routed database of release 1.0 (jumpers in Python on OpenDB, final checks in Tcl on OpenROAD), and `fix1_rtl.patch`, the RTL repair of release 1.4 |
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
| `make ci` | The test command: the step-rule selftest of `make signoff`, model tests, case regeneration check, four-state checks of the frozen and the repaired RTL, the vote proof and the activation probe of release 1.4 with their selftests, `signoff --only lock,design,bench,coverage,mutants` on releases 1.0 and 1.4 and `--only design,bench,coverage` on the pair, the flows of releases 1.2 and 1.4 and of the compact derivative through detailed placement with their floorplan and scan checks, `signoff --early` on the three placed databases and on the pair, the IR feed point checks, run side by side within the machine's cores with a log of each step in `build/ci/` |
| `make fix1` | Release 1.4: the repaired RTL (`make fix1-rtl`, `eco/fix1_rtl.patch` on a copy in `build/selenga_cfe_fix1_rtl/`) through the block flow to the tie cells into `build/selenga_cfe_fix1_base/`, then the stages of release 1.2 into `build/selenga_cfe_fix1/`, with the `bm_in` inputs repaired to 0.10 ns more hold on the routed block |
| `make -C flow/fix1 check-floorplan ROUTED=1`, `clock-slew`, `vote-loop` | The floorplan and scan check of release 1.4 against its own base, its clock slew and its vote loop |
| `make activation-probe`, `activation-probe-selftest` | The activation pulse of release 1.4 against the vote entry in every testbench run; the selftest expects 21 and 23 cycles of delay to be caught |
| `make xcheck-fix1`, `make formal-fix1` | Four-state simulation of the repaired RTL, and the vote mutant proof on the repaired vote |
| `make power1` | Release 1.2 from the placed tie cells of the block flow (`build/selenga_cfe/`) into `build/selenga_cfe_power1/`: own tie cells, gate copies and leaf buffers, placement repair, load fit of the clock drivers, clock tree, recovery and setup repair, global route with the delay cells moved to their SRAM inputs, detailed route, routed padding, upsizing near limits and repair route, final database, GDS and picture |
| `make compact` | The compact derivative from the synthesized netlist of the block flow: its floorplan, scan, pins, grid, placement and tie cells into `build/selenga_cfe_compact/base/`, then the stages of release 1.2 with the settings of `flow/compact/config.mk` into `build/selenga_cfe_compact/` |
| `make -C flow/compact check-floorplan ROUTED=1`, `check-stages`, `grid-selftest`, `held-nets-selftest`, `clock-slew`, `vote-loop` | The derivative's floorplan and scan check, the distance of its stage registers from their pins, the grid's row strap check on a grid with straps removed, the strict held-net lookup on a name that does not exist, its clock slew and its vote loop |
| `make place` | Synthesis to detailed placement of the block flow of release 1.0 (databases in `build/selenga_cfe/`) |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make views-1.4` | The hand-off views of release 1.4 in `build/selenga_cfe_views_1.4/`, with the same files and checks as `make views` |
| `make pair-fix1`, `antenna-probe-fix1`, `antenna-probe-pair-fix1` | The pair of two 1.4 macros on their views into `build/selenga_cfe_pair_1.4/`, and the antenna probe on the block and the pair of 1.4 |
| `make views` | The hand-off views of release 1.2 in `build/selenga_cfe_views/` (GDS, abstract LEF, netlist, Liberty and SPEF at slow, typical and fast, the SDC of the models and of the modes func and shift, the pin-order file), the check that every file of the set is present and complete with its selftest, and the Liberty check at the three corners |
| `make views-1.1`, `make views-1.0` | The same for release 1.1 (from the ECO's database) and release 1.0 (from the block flow's) |
| `make eco1` | ECO 1 on the final database of `build/selenga_cfe/` into `build/selenga_cfe_eco1/`, with the antenna check at 0 with the kit's figures and with the SRAM ratio |
| `make antenna-probe-power1`, `antenna-probe-pair-power1`, `antenna-probe-release` | The antenna probe (kit's deck without its diode credit, written into `build/antenna_probe/`) on the block and the pair of 1.2, and its selftest, which must fail on the GDS of 1.0 with its 18 gate shapes; `antenna-probe-eco1` and `antenna-probe-pair-eco1` serve release 1.1 |
| `make -C flow/power1 clock-slew clock-slew-selftest`, `vote-loop` | Clock slew at every pin of the clock network at each corner and mode (fails over 150 ps at register and SRAM clock pins at typical), and the vote loop after recovery and on the final layout |
| `make formal` | The equivalence proofs of the mutants that no legal stream can expose; `make formal-selftest` drops each input rule and expects a counterexample |
| `make signoff` | Release 1.4: its RTL, flow, sign-off, views, pair, pair sign-off, antenna probes and every own check, beside release 1.2, from which its [frozen] table starts (block flow, ECO 1, the 1.2 flow and its sign-off), with a summary of the steps in `build/signoff_steps/summary.txt`. It exits 0 when every step passes, except that the pair's sign-off may end OPEN while every pending row of the pair is a `tool:` row, and the sign-off of a release on the frozen RTL may end OPEN on its `test=apply` and coverage rows and `tool:` rows alone; `make signoff-steps-selftest` shows those rules refusing bad pending lists. `make signoff-1.2` runs the steps of release 1.2 alone, and `make signoff-compact` those of 1.2 and the compact derivative |
| `make signoff-1.1` | The whole sign-off of release 1.1 as in run 16, into `build/signoff_steps_1.1/` and the 1.1 folders of the views and the pair |

`build/` is a work folder and is never committed.
