..  ---------------------------------------------------------------------------
..  r12_make_signoff_c9.rst
..  make signoff from a clean checkout at CANDIDATES = 9
..  ---------------------------------------------------------------------------

=====================================================
Run 12: make signoff from a Clean Checkout at 9
=====================================================

``make signoff`` was run in a fresh clone of commit 60b21ea, with an empty build folder, on 8
threads for the flows and 6 parallel sign-off checks. It took about 120 minutes. The block flow
came out exactly as the kept pass of run 11: the same cell count, slacks, clock figures and scan
chains to the last digit. The step summary, as written to ``build/signoff_steps/summary.txt``:

::

    step             result    seconds  note
    block            pass         2244
    floorplan        pass            7
    floorplan_self   pass           71
    power_sources    pass            2
    scan_shift       pass          197
    xcheck           pass           41
    formal           pass          522
    block_signoff    pass         1879  SIGNOFF PASS selenga_cfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views            pass          508
    liberty_self     pass          136
    pair             pass           53
    pair_self        pass          334
    flat_timing      pass          301
    pair_signoff     fail          808  exit 1, SIGNOFF FAIL selenga_cfe_pair (not signed off): 25 passed; failed: size; open: parasitics, slack, electrical; not applicable: lock, frozen, rebuilt, goals, faults
    signoff_steps: 13 of 14 steps pass

The lock check reads N/A here because the clone has no locked limits beside it; in the working
tree the same check compares the copies and passes.

Block
=====

The sign-off run ended in SIGNOFF PASS with 29 checks passed. Its figures:

::

    synth_cells=41794 logic_cells=33078 placed_cells=45218 registers=5731
    die_area_um2=3875449.536 (1761.60 x 2199.96 um) utilisation_pct=56.59 (routed)
    setup_slack_ns=0.387926 (func, slow) hold_slack_ns=0.057594 (func, fast)
    hold_slack shift fast 0.057615; setup_slack shift slow 3.848064
    clock_slew_ps=131.3 power_mw=58.84 ir_drop VDD 0.094% VSS 0.098%
    lines 99.82% branches 99.75% mutants 93.3% control 95.0% gatesim 24 of 24
    drc 0 (3 of 3) lvs 11 of 11 timed_endpoints=33004

The flow's own reports on the same database: utilization at floorplan 52.36% (627,251 um2 of
cells, 5,731 flip-flops), clk_cf insertion 2.511 ns and skew 0.482 ns at slow over 5,558 sinks
with the twelve SRAM clock pins (1.643 / 0.348 typical, 1.109 / 0.249 fast), hclk 1.063 /
0.195 ns at slow, scan chains of 692, 693, 693, 693, 692, 693, 693 and 685 flip-flops on clk_cf
and 197 on hclk, and no router, antenna, slew or capacitance violation.

``make views`` held every one of the 1,316 boundary arcs within 67.6 ps at slow, 53.6 ps at
typical and 40.2 ps at fast (clock to output in each case), and the file-set check found the 13
files present and complete and caught its 15 bad sets.

Pair
====

The pair flow, its selftests and flat timing passed. Flat timing met every endpoint:

::

    link      setup +6.988 ns  hold +1.115 ns  slow
    link      setup +8.610 ns  hold +0.380 ns  fast
    ports     setup +2.084 ns slow (scan_in)   hold +0.414 ns slow, +0.079 ns fast (scan_in)
    endpoints setup +0.114 ns slow, u_east/u_vote.select_score[95]
    endpoints hold  +0.052 ns fast, u_east/u_vote.compare_current3

Both copies are timed: of the 32,871 setup endpoints of the functional mode at slow, 16,293 lie
in each block and 291 are the pair's own (a count taken after the run on the same database, by a
session of flat_timing.tcl that sorted the endpoints by instance).

The pair's sign-off failed only on its size check, whose item says that nothing fails any more
under the pending row ``selenga_cfe_pair:size``: the pair's own netlist has 350 cells against the
700 that its locked limits now plan. The row was removed after this run. The other open items are
the three ``tool:`` rows, with these figures:

- parasitics: 411 of 1,119 loaded nets, the bits joined by abutment, have no parasitics at each
  corner;
- slack: hold at the pair inputs against the block models reads -1.833 ns slow, -1.248 ns
  typical and -0.892 ns fast, at ``west_scan_in[1]``, on the ideal clock at the pair port while
  the blocks' registers see ``clk_cf`` 2.582 ns later at slow; setup is met at +1.010 ns slow;
- electrical: 274 ``bm_in`` and ``bm_out`` ports meet a port buffer only inside the block.

DRC, LVS, antenna, routing, IR (0.024% VDD, 0.027% VSS within the 0.5% of the chip grid),
power (117.9 mW, each block at its own 58.84 mW) and levels passed.

Antenna probe
=============

After the run, the kit's antenna deck and a copy of it with the diode credit removed (the
stricter copy that the sign-off command's closing notes give) were run with KLayout on the
block's final GDS, and the stricter copy also on the pair's. Neither is part of the sign-off.

- Kit's deck, block: no marker (about 20 minutes).
- Stricter copy, block: 76 markers on 18 gate shapes, all inside SRAMs, behind seven address
  pins on six nets (net14095 and net10606 to ``u_neighbor.u_macro`` B_ADDR[3] and B_ADDR[2];
  net10502 to B_ADDR[2] of ``u_state1.u_macro`` and ``u_state3.u_macro``; net10492 and
  net10489 to B_ADDR[5] and B_ADDR[6] of ``u_state3.u_macro``; net10537 to A_ADDR[2] of
  ``u_state2.u_macro``). The cumulative ratios are 213 to 277 against 200: Metal2 alone at 218
  for net14095, and Metal2 to Metal4 for the others, with 115 to 187 of it on
  Metal4. The SRAM's own pin wiring (13.1 um2 of Metal2 on a gate area of 0.20 um2 in its
  abstract) is part of each figure.
- Stricter copy, pair: the same 18 gate shapes inside the block cell, and none at the pair's
  level or at the block's edges.

The nets were mapped from the marker shapes to the nearest SRAM input pin on the final database.
The layout was not changed for this probe; diodes beside those SRAM pins would clear it.
