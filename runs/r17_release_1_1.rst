..  ---------------------------------------------------------------------------
..  r17_release_1_1.rst
..  Release 1.1: the ECO's sign-off run with the release bars
..  ---------------------------------------------------------------------------

=======================================
Run 17: Release 1.1 of selenga_cfe
=======================================

Release 1.1 is commit bf92de5. Run 16 built it with ``make signoff`` from a clean checkout
(record r16_make_signoff_1_1). This run is
``signoff run signoff/selenga_cfe_eco1.toml --release -j 6`` in that clone, placed beside the
locked limits, reading the build of run 16. It took about 25 minutes (00:33 to 00:55).

Verdict
=======

::

    SIGNOFF PASS selenga_cfe_eco1: 31 passed; not applicable: rebuilt, levels, faults

report.json says ``"release": true``. The lock check compared the three locked files with the
project's copies and passed. The checks that passed:

::

    lock design size structure bench placement antenna crossings equiv grid parasitics
    electrical corners slack coverage macros constrained clocks exceptions sdc frozen power
    gatesim routing drc lvs mutants ir rtl goals record

    figures: setup_slack_ns=0.38793 hold_slack_ns=0.057594 power_mw=58.839
             wire_length_um=3.0423e+06 synth_cells=41794 timed_endpoints=33004
             frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

The [frozen] table held all 14 of its items against the final database of 1.0, the ten goals
passed (nets rerouted at most 8, no cell added, removed, moved or resized, setup and hold within
10 ps of 1.0), and the record check held the 19 figures within 2% of ``runs/signoff.csv``. Not
applicable: rebuilt (no committed view is listed), levels (the block holds no hardened block)
and faults (no fault is listed).

What the run left out
=====================

The run's notes say what it did not judge, as in release 1.0 (run 14):

- DRC: the kit's extra rules were not run, since the release has over 10,000 cells, and density
  was not checked. The SRAMs are black boxes, not checked inside. The antenna probe of run 16
  covers the antenna rule inside and around them.
- Equivalence: compared with ``scan_en`` = 0 and ``scan_mode`` = 0 only, without the scan
  outputs; 25 of 18,982 compare points rest on 20,000 random cycles, not on a proof.
- Crossings: structure only. Mode shift only shifts scan chains and was not searched.
- Power: activity from a run without cell delays, so glitch power is left out.
- Parasitics: the kit's extraction rules are nominal; max and min RC are its capacitance times
  1.12 and 0.88.
- Routing: the router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default
  rule were held to the LEF's spacing.
- Mutants: the same three survivors, proved equivalent under the input rules of the
  specification (run 10, ``make formal``, which passed again in run 16).
