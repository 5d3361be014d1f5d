..  ---------------------------------------------------------------------------
..  r13_make_signoff_release.rst
..  make signoff from a clean checkout of the release commit
..  ---------------------------------------------------------------------------

==============================================================
Run 13: make signoff from a Clean Checkout of Release 1.0
==============================================================

``make signoff`` was run in a fresh clone of commit 84a4acf (release 1.0), with an empty build
folder, on 8 threads for the flows and 6 parallel sign-off checks, in about 130 minutes. The
block flow gave the same final netlist as run 12 (identical ``7_final.v``) and the same figures
to the last digit. The step summary, as written to ``build/signoff_steps/summary.txt``:

::

    step             result    seconds  note
    block            pass         2654
    floorplan        pass            8
    floorplan_self   pass           66
    power_sources    pass            2
    scan_shift       pass          223
    xcheck           pass           37
    formal           pass          537
    block_signoff    pass         2070  SIGNOFF PASS selenga_cfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views            pass          487
    liberty_self     pass          109
    pair             pass           39
    pair_self        pass          272
    flat_timing      pass          287
    pair_signoff     open          632  SIGNOFF OPEN selenga_cfe_pair (not signed off): 26 passed; open: parasitics, slack, electrical; not applicable: lock, frozen, rebuilt, goals, faults
    signoff_steps: 13 of 14 steps pass

Every step passed except the pair's sign-off, which ended OPEN with only its three ``tool:``
rows, as the hand-off allows for the pair. The step script of this commit counted that OPEN as
a failed step, so ``make signoff`` exited 1. The lock check reads N/A in the clone, which has no
locked limits beside it; run 14 compared them.

Block
=====

::

    SIGNOFF PASS selenga_cfe: 29 passed
    synth_cells=41794 logic_cells=33078 placed_cells=45218 registers=5731
    die_area_um2=3875449.536 (1761.60 x 2199.96 um), utilization 52.36% at floorplan, 56.6% routed
    setup_slack_ns=0.387926 (func, slow) hold_slack_ns=0.057594 (func, fast)
    clock_slew_ps=131.3 power_mw=58.84 ir_drop 0.094% VDD, 0.098% VSS
    lines 99.82% branches 99.75% mutants 93.3% control 95.0%

Flow reports: clk_cf insertion 2.511 ns and skew 0.482 ns at slow over 5,558 sinks (typical
1.643 / 0.348, fast 1.109 / 0.249), hclk 1.063 / 0.195 ns at slow; the flow's own final slack
+0.110 ns setup at slow and +0.050 ns hold at fast; no router, antenna, slew or capacitance
violation; scan chains of 692, 693, 693, 693, 692, 693, 693, 685 and 197 flip-flops, every one
flushed by the scan shift check. ``make views``: 13 files present and complete, every one of the
1,316 Liberty arcs within 67.6 ps at slow, 53.6 ps at typical and 40.2 ps at fast.

Pair
====

::

    SIGNOFF OPEN selenga_cfe_pair: 26 passed; open: parasitics, slack, electrical
    synth_cells=350 placed_cells=714 all_levels_cells=66156 power_mw=117.9
    setup_slack_ns=1.010 (slow) hold_slack_ns=-1.833 (slow, at west_scan_in[1], tool: row)
    ir_drop 0.024% VDD, 0.027% VSS

The size check passed with the 700 cells that the locked limits plan. The open items are the
three ``tool:`` rows: 411 of 1,119 loaded nets without parasitics (the abutted bits), hold at the
pair inputs on the ideal clock against the block models (-1.833 ns slow, -1.248 ns typical,
-0.892 ns fast), and the 274 abutted ports whose port buffers lie inside the block.

Flat timing of the pair met every check: the link at +6.988 / +1.115 ns (setup / hold) slow and
+8.610 / +0.380 ns fast, every port at worst +2.084 ns setup slow and +0.079 ns hold fast (both
``scan_in``), and every endpoint at worst +0.114 ns setup slow
(``u_east/u_vote.select_score[95]``) and +0.052 ns hold fast (``u_east/u_vote.compare_current3``).
The twin, abutment (137 bits, no added routing) and TopMetal2 spacing (13.160 um closest) checks
passed with their selftests.

After the run
=============

The step script now accepts an OPEN verdict of the pair while every pending row of the pair is a
``tool:`` row, and refuses any other OPEN (``make signoff-steps-selftest`` shows four bad cases
refused). The pair's sign-off step was run again with the changed script on this build
(``tests/signoff_steps.py --only pair_signoff``, in a checkout beside the locked limits): it ended
OPEN, was accepted, and the script exited 0 (release record r14_release). A whole
``make signoff`` from a clean checkout of the commit that carries the change has not been run.
