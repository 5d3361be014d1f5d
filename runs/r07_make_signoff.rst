..  ---------------------------------------------------------------------------
..  r07_make_signoff.rst
..  Both levels from a clean checkout with make signoff
..  ---------------------------------------------------------------------------

==========================================
Run 07: make signoff from a Clean Checkout
==========================================

``make signoff`` was run in a fresh clone of commit f0e80a1, whose block flow differs from run 06
only in the scan chain ends (each chain ends on the register nearest its ``scan_out`` pin). It
took 74 minutes on 8 threads while other jobs shared the machine. The step summary:

================  ========  =======  ===================================================
Step              Result    Seconds  Note
================  ========  =======  ===================================================
block             pass      1,631    synthesis to GDS
floorplan         pass      7        routed database, ``--routed``
floorplan_self    pass      36       rotated macro, flop left out of its chain, wire on
                                     TopMetal2
power_sources     pass      1        1,584 feed points a net match the grid
scan_shift        pass      136      9 chains flushed with no miss, selftest caught
xcheck            pass      19       no unknown control output after reset
block_signoff     fail      1,409    SIGNOFF PASS, read as a failure (see below)
views             pass      83       LEF, Liberty at three corners, SPEF, netlist, pins
liberty           pass      351      every arc within 100 ps, selftest caught
pair              pass      31       twins, abutment and TM2.bR checks pass
pair_self         pass      5        the three pair checks fail on bad inputs
flat_timing       pass      153      link and every port path met
pair_signoff      fail      574      SIGNOFF FAIL, see below
================  ========  =======  ===================================================

The runner compared the whole verdict line with ``SIGNOFF PASS`` and so marked the block's
passing run as failed. It now reads the verdict by its first words (commit 04783b7).

Block
=====

The whole run of ``signoff/selenga_cfe.toml`` passed every check, and its figures are within 2%
of ``runs/signoff.csv`` (written by run 06):

::

    figures: synth_cells=40515 die_area_um2=3.8754e+06 core_area_um2=3.7916e+06
             cell_area_um2=7.6072e+05 wire_length_um=2.8302e+06 power_mw=57.558
             setup_slack_ns=0.37581 hold_slack_ns=0.033015 timed_endpoints=32366
    SIGNOFF PASS selenga_cfe: 29 passed

The clock report of the flow (``flow/clock_report.tcl``, final database, every sink with the
twelve SRAM clock pins):

::

    clock    corner  sinks   insertion_ns  earliest_ns   skew_ns
    clk_cf   slow     5457          2.192        1.728     0.464
    clk_cf   typ      5457          1.417        1.103     0.314
    clk_cf   fast     5457          0.949        0.734     0.215
    hclk     slow      197          1.059        0.879     0.180

Hold at the SRAM inputs (``sram_hold.txt`` of the flow, 332 timed pins, the tied BIST and unused
port pins unconstrained). Every pin meets hold at both corners, and the worst of each macro is:

============  =====  ============  ==============  ==============
Macro         Pins   Worst pin     Slow (ns)       Fast (ns)
============  =====  ============  ==============  ==============
u_state0      56     B_DIN[17]     +0.19           +0.07
u_state1      56     B_DIN[16]     +0.22           +0.07
u_state2      56     B_DIN[1]      +0.40           +0.12
u_state3      56     B_DIN[12]     +0.21           +0.07
u_neighbor    54     A_ADDR[4]     +0.41           +0.11
u_outbuf      54     A_ADDR[4]     +0.21           +0.06
============  =====  ============  ==============  ==============

The Liberty check of the views found every boundary arc within 57.5 ps at slow, 45.5 ps at
typical and 35.7 ps at fast, where run 06 missed by 163 ps on ``scan_out[3]``.

Pair
====

The pair is 3,523.20 by 2,294.46 um, with both blocks at y = 94.50 um over a channel of 24 rows
that holds 350 port buffers, 358 antenna diodes and the top's clock tree. 411 nets are joined
by abutment. Flat timing of the link from ``u_west`` stage 2 to ``u_east`` stage 1 gave setup
+7.268 ns and hold +0.979 ns at slow, +8.708 and +0.312 ns at fast. Against the mean clock
arrival at the blocks' registers (2.314 ns slow, 0.962 ns fast), the worst port path of the pair
met setup by 1.926 ns (``iq``, slow) and hold by 0.071 ns (AHB inputs, fast).

The whole run of ``signoff/selenga_cfe_pair.toml`` passed LVS, levels, gate-level simulation,
coverage (100% of lines and branches), power and IR, and failed:

::

    fail rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00'
         at (879.55, 95.06) in selenga_cfe_pair, (2643.65, 95.06) in selenga_cfe_pair
    fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
    fail reset/rst_cf_n: rst_cf_n reaches u_east.rst_cf_n, which is no flip-flop
    error run: runs/signoff.csv has no row for selenga_cfe_pair

The two DRC markers are the bridge bands of the pair's grid, 41 um of solid TopMetal2 where the kit
allows 30 without a slit. Each bridge is now a ladder of two 10 um bars joined by rungs (commits
0d0cdd3 and its follow-up, which starts the upper bar at the lowest cut of its net, since the first
ladder left 0.21 um slivers of the cuts below the bar). The pair's DRC then passed (``--only drc``,
406 s). The reset crossing of the pair ends on the blocks' pins, so its entry is now taken on its
reason, and the block's run proves the synchronizers behind them. The mutants survive because the
pair testbench did not compare velocities exactly. Hold at the pair inputs, the parasitics of the
abutted nets and the port buffers are pending as ``tool:`` rows. Commit 66334e5 also carried an
early part of the pair testbench of run 08.

An antenna deck made at run time from the kit's, with the diode credit removed, found 120
markers inside the kit's SRAMs and one net inside the block (cumulative Metal4 ratio 200.4
against 200) in the pair's GDS, and none at the blocks' edges. It is not part of ``make
signoff``.
