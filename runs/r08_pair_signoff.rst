..  ---------------------------------------------------------------------------
..  r08_pair_signoff.rst
..  Whole pair sign-off after the run 07 fixes
..  ---------------------------------------------------------------------------

==================================
Run 08: Whole Sign-off of the Pair
==================================

The pair was rebuilt on the views of run 07 at commit 8f0dea6, with the ladder bridges, the
pair's reset entry taken on its reason and the testbench that plays the model's cases on both
blocks. ``signoff run signoff/selenga_cfe_pair.toml -j 8 --record`` (534 s) then wrote the
pair's rows of ``runs/signoff.csv``:

::

    figures: bench_cycles=8539 die_area_um2=8.0838e+06 cell_area_um2=7301.1 power_mw=115.35
             setup_slack_ns=1.3174 hold_slack_ns=-1.6246 timed_endpoints=1450
    SIGNOFF OPEN selenga_cfe_pair (not signed off): 24 passed; open: size, parasitics, slack,
             electrical

================  ================================================================
Check             Result
================  ================================================================
drc               passed, 3 of 3 (the block as a black box, passed in its own run)
lvs, levels       passed, on the GDS and RTL of the block's passing run
mutants           96.7% of all caught (29 of 30), 100% of control (20 of 20)
coverage          100% of lines and branches
gatesim           20 of 20
crossings         passed, the reset entry printed as not verified
power, ir         115.3 mW, the blocks counted at their own runs' power
size              open: the locked limits plan no cell count for the pair
parasitics        open (tool): the 411 abutted nets have no wire to extract
slack             open (tool): hold -1.62 ns slow, -0.75 ns fast at the pair inputs
electrical        open (tool): the 274 bm ports meet port buffers inside the blocks
================  ================================================================

Hold is the one open item with a figure. The pair has no registers of its own, so the budgets
of its inputs count from the ideal clock at the port, while the block models ask for hold about
their own clock insertion (2.31 ns at slow). Flat timing in sta with both routed netlists and
their parasitics (``flow/pair/flat_timing.tcl``), where the budgets count from the mean arrival
at the blocks' registers, met every port path: hold +0.253 ns at slow and +0.071 ns at fast (AHB
inputs), setup +1.920 ns at slow (IQ inputs). The link between the blocks met setup by
+7.268 ns and hold by +0.978 ns at slow, and +8.708 and +0.312 ns at fast.

Delay cells at the top were tried and left out. With 402 of them in the channel (a separate
build), the command's hold at every input but ``bm_in`` passed, but flat timing lost 2 ns of
input setup (``res_ready`` fell to +0.071 ns at slow), and ``bm_in`` has no place for a cell
since its pins are the blocks' own by abutment.
