..  ---------------------------------------------------------------------------
..  r16_make_signoff_1_1.rst
..  make signoff from a clean checkout of release 1.1
..  ---------------------------------------------------------------------------

==============================================================
Run 16: make signoff from a Clean Checkout of Release 1.1
==============================================================

``make signoff`` was run in a fresh clone of commit bf92de5 (release 1.1), with an empty build
folder, at the pinned thread counts of the flows and 6 parallel checks in each sign-off run, in
81 minutes (23:08 to 00:29). The steps ran side by side within the machine's 15 cores, with a
``.ci/run`` of the same commit on another clone beside the block flow for its first seven
minutes. The command exited 0. The step summary, as written to
``build/signoff_steps/summary.txt``:

::

    step             result    seconds  note
    block            pass         2036
    floorplan        pass           14
    floorplan_self   pass           74
    power_sources    pass            2
    scan_shift       pass          210
    xcheck           pass           24
    formal           pass          406
    eco1             pass          106
    block_signoff    pass         1688  SIGNOFF PASS selenga_cfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    eco1_sources     pass            4
    eco1_signoff     pass         1764  SIGNOFF PASS selenga_cfe_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    views            pass          464
    liberty_self     pass          104
    eco1_antenna     pass          766
    antenna_release  pass          848
    pair             pass           42
    pair_self        pass          260
    flat_timing      pass          232
    pair_antenna     pass         1066
    pair_signoff     open          710  SIGNOFF OPEN selenga_cfe_pair (not signed off): 26 passed; open: parasitics, slack, electrical; not applicable: lock, frozen, rebuilt, goals, faults; 3 pending rows of selenga_cfe_pair, all 'tool:'
    signoff_steps: 19 of 20 steps pass, 1 open with only 'tool:' pending rows (pair_signoff)

The lock check reads N/A in the clone, which has no locked limits beside it; run 17 compared
them.

1 Block and ECO
===============

The block flow gave the same final netlist as runs 12, 13 and 15 (identical ``7_final.v``), and
the same clock figures (clk_cf insertion 2.511 ns and skew 0.482 ns at slow over 5,558 sinks).
The ECO stage placed the same 13 jumpers and the tie link as run 15, and held the antenna rule at
0 with the kit's figures and with the SRAM ratio. The figures of the three sign-off runs:

::

    selenga_cfe       PASS  setup +0.387926 ns  hold +0.057594 ns  58.8393 mW  wire 3,042,336.8 um
    selenga_cfe_eco1  PASS  setup +0.387926 ns  hold +0.057594 ns  58.8393 mW  wire 3,042,337.1 um
                      frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8
    selenga_cfe_pair  OPEN  setup +1.009713 ns  hold -1.833317 ns  117.908 mW (tool: rows only)

2 Antenna Probe
===============

::

    release 1.0 block   antenna probe: 76 markers on 18 gate shapes, 9 pins, 8 nets: FAIL
                        antenna probe selftest: release 1.0 fails with 18 gate shapes: PASS
    ECO 1 block         antenna probe: 0 markers on 0 gate shapes, 0 pins, 0 nets: PASS
    pair on views 1.1   antenna probe: 0 markers on 0 gate shapes, 0 pins, 0 nets: PASS

The parser selftest of the probe caught each of its bad inputs in the same step.

3 Views and Pair
================

The views of 1.1 held every one of the 1,316 boundary arcs within 67.6 ps at slow, 53.6 ps at
typical and 40.2 ps at fast, as with 1.0. The pair on them joined 137 of 137 pass-through bits by
abutment with no added routing, kept 13.16 um beside its wide TopMetal2 lines, and flat timing met
the link (setup +6.988 / hold +1.115 ns slow, +8.610 / +0.380 ns fast) and every endpoint (setup
+0.114 ns slow, hold +0.052 ns fast). Its sign-off read the ECO's run for its levels check, which
passed, and ended OPEN with only the three ``tool:`` rows of ``signoff/pending``.

4 Not Run Here
==============

``make views-1.0`` is not a step of ``make signoff``. It was run once in the working tree, on the block of 1.0 and with
the views flow of this commit, and passed its file-set and Liberty checks with the same largest
differences (67.6, 53.6 and 40.2 ps).
