..  ---------------------------------------------------------------------------
..  r14_release.rst
..  Release 1.0: the sign-off run with the release bars
..  ---------------------------------------------------------------------------

=======================================
Run 14: Release 1.0 of selenga_cfe
=======================================

Release 1.0 is commit 84a4acf. Run 13 built it with ``make signoff`` from a clean checkout
(record r13_make_signoff_release). This run is
``signoff run signoff/selenga_cfe.toml --release -j 6`` on a checkout of the same commit beside
the locked limits, reading the block that run 13 built. Its checks ran about 25 minutes side
by side, the longest the RTL check (1,486 s), then mutants, LVS and DRC.

Verdict
=======

::

    SIGNOFF PASS selenga_cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

report.json says ``"release": true``. The lock check compared the two locked files with the
project's copies and passed. Every check of the block's whole run passed again under the release
bars:

::

    lock design size structure bench placement antenna crossings equiv grid coverage
    parasitics electrical corners slack macros clocks constrained exceptions sdc gatesim power
    routing drc lvs mutants ir rtl goals record

    figures: bench_results_per_cycle=1 synth_cells=41794 die_area_um2=3.8754e+06
             cell_area_um2=7.8779e+05 wire_length_um=3.0423e+06 power_mw=58.839 period_ns=10
             setup_slack_ns=0.38793 hold_slack_ns=0.057594 timed_endpoints=33004
             exceptions=24 excepted_endpoints=5612 max_delays_ns=10

Not applicable: frozen (the configuration freezes nothing), rebuilt (no committed view is
listed), levels (the block holds no hardened block) and faults (no fault is listed).

What the run left out
=====================

The run's notes say what it did not judge. These stand as written:

- DRC: the kit's extra rules were not run, since the release has over 10,000 cells, and
  density was not checked. The SRAMs are black boxes, not checked inside.
- Equivalence: compared with ``scan_en`` = 0 and ``scan_mode`` = 0 only, without the scan
  outputs; 25 of 18,982 compare points rest on 20,000 random cycles, not on a proof.
- Crossings: structure only; Gray coding, pulse widths and data stability are left to the
  bench. Mode shift only shifts scan chains and was not searched.
- Power: activity from a run without cell delays, so glitch power is left out.
- Parasitics: the kit's extraction rules are nominal; max and min RC are its capacitance times
  1.12 and 0.88.
- Routing: the router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default
  rule were held to the LEF's spacing.
- Mutants: three survivors, the three proved equivalent under the input rules of the
  specification (run 10, ``make formal``).

Both levels
===========

+--------------------------------------------+----------------------------------------------+
| Figure                                     | Value                                        |
+============================================+==============================================+
| Block verdict, whole run and release       | SIGNOFF PASS, SIGNOFF PASS                   |
+--------------------------------------------+----------------------------------------------+
| Setup / hold WNS                           | +0.388 ns (func, slow) / +0.058 ns (fast)    |
+--------------------------------------------+----------------------------------------------+
| clk_cf insertion / skew, slow              | 2.511 ns / 0.482 ns over 5,558 sinks         |
+--------------------------------------------+----------------------------------------------+
| Clock-pin slew, typical                    | 131.3 ps                                     |
+--------------------------------------------+----------------------------------------------+
| Power, IR drop                             | 58.8 mW; 0.094% VDD, 0.098% VSS              |
+--------------------------------------------+----------------------------------------------+
| Cells                                      | 41,794 synthesized, 33,078 logic, 45,218     |
|                                            | placed                                       |
+--------------------------------------------+----------------------------------------------+
| Utilization, floorplan / routed            | 52.36% / 56.6%                               |
+--------------------------------------------+----------------------------------------------+
| die_area_um2                               | 3,875,450 (1,761.60 x 2,199.96 um)           |
+--------------------------------------------+----------------------------------------------+
| Liberty against the routed block           | 67.6 / 53.6 / 40.2 ps (slow, typ, fast)      |
+--------------------------------------------+----------------------------------------------+
| Pair verdict                               | SIGNOFF OPEN, three ``tool:`` rows, run 13   |
+--------------------------------------------+----------------------------------------------+
| Pair flat timing, every endpoint           | setup +0.114 ns slow, hold +0.052 ns fast    |
+--------------------------------------------+----------------------------------------------+
| Pair pass-through                          | 137 of 137 bits by abutment, no added wire   |
+--------------------------------------------+----------------------------------------------+

The pair's figures are those of run 13 on the same commit. Its open items are the three
``tool:`` rows of ``signoff/pending``. After the step script was changed to accept that OPEN
verdict (record r13_make_signoff_release), its pair step was run again on the build of run 13,
in a checkout beside the locked limits:

::

    pair_signoff     open          568  SIGNOFF OPEN selenga_cfe_pair (not signed off): 27 passed; open: parasitics, slack, electrical; not applicable: frozen, rebuilt, goals, faults; 3 pending rows of selenga_cfe_pair, all 'tool:'
    signoff_steps: 0 of 1 steps pass, 1 open with only 'tool:' pending rows (pair_signoff)

The lock check of the pair passed there as well (27 checks passed).

Outside the sign-off, the antenna probe of run 12 (the kit's deck without its diode credit)
marks seven SRAM address inputs inside the block at cumulative ratios of 213 to 277 against 200,
which the kit's own deck passes. The layout was not changed for it.
