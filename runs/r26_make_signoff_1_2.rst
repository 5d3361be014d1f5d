..  ---------------------------------------------------------------------------
..  r26_make_signoff_1_2.rst
..  make signoff of release 1.2 and its release run
..  ---------------------------------------------------------------------------

=====================================================
Run 26: make signoff of Release 1.2 and its Release Run
=====================================================

Run 26 is ``make signoff`` from a clean clone of commit 4e71ccf, started at 10:35. At 11:17,
during the flow of 1.2 and before any sign-off step, the clone was moved forward to commit
4513916; the commits between them change only ``runs/signoff.csv`` (the figures of record that
run 25 wrote), the specification and run records, and no input of any build step. When the
flow of 1.2 had ended, ``signoff run signoff/selenga_cfe_power1.toml --release -j 6`` ran on the
same build beside the locked limits, next to the sign-off steps. The final netlist and DEF of
1.2 equal those of run 25 byte for byte.

Steps
=====

::

    xcheck           pass           22
    ties             pass          180
    formal           pass          336
    block            pass         1954
    eco1             pass           86
    power1           pass         2515
    power_sources    pass            2
    floorplan        pass            8
    vote_loop        pass           44   first cycle +0.415 ns after recovery, +0.320 ns final
    floorplan_self   pass           50
    scan_shift       pass          196   9 chains, 0 misses; selftest caught the swap and the cut
    antenna_release  pass          778   release 1.0 fails with its 18 gate shapes
    clock_slew       pass          394   worst sink 140.7 ps typical (218.5 slow, 92.8 fast)
    views            pass          438   Liberty within 57.0, 45.1 and 36.3 ps
    pair             pass           40
    liberty_self     pass          106
    flat_timing      pass          234   setup +0.222 ns slow, hold +0.100 ns fast
    pair_self        pass          242
    power1_antenna   pass          788   0 markers
    pair_antenna     pass          926   0 markers
    power1_signoff   pass         1578   SIGNOFF PASS, 31 checks
    pair_signoff     open          668   SIGNOFF OPEN, 27 checks passed, 3 pending rows, all 'tool:'

``make signoff`` exited 0 at 11:58 (82 min): 21 of 22 steps pass, and the pair's sign-off is
open with only ``tool:`` pending rows.

Sign-off of selenga_cfe_power1
==============================

The whole run and the release run both end ``SIGNOFF PASS selenga_cfe_power1: 31 passed; not
applicable: rebuilt, levels, faults``, with the goals (5 of 5), [frozen] (5 of 5) and record
(19 of 19) passed. Figures (both runs):

=======================================  ================
Figure                                   Value
=======================================  ================
Setup WNS (func, slow)                   +0.568 ns
Hold WNS (fast)                          +0.110 ns
Clock-pin slew, typical                  135.3 ps
Clock network power, workload of 1.1     7.544 mW
Power, workload of 1.1                   53.487 mW
Static IR drop                           0.121% (1.45 mV)
Mutants caught, all / control            93.3% / 95%
Wire length                              2.969 m
=======================================  ================

Clocks
======

The flow's clock report on the final database (``flow/clock_report.tcl``), with 2 padding
buffers after a routed skew of 0.466 ns at slow:

=========  ======  ==============  ==============  =========
Clock      Corner  Insertion (ns)  Earliest (ns)   Skew (ns)
=========  ======  ==============  ==============  =========
clk_cf     slow    1.937           1.491           0.446
clk_cf     typ     1.261           0.939           0.322
clk_cf     fast    0.854           0.615           0.240
hclk       slow    0.846           0.686           0.159
hclk       typ     0.527           0.425           0.102
hclk       fast    0.338           0.274           0.065
=========  ======  ==============  ==============  =========

SRAM input hold at 332 pins: +0.290 ns at slow and +0.100 ns at fast (flow extraction). The
Metal3-gated BIST pins: 24 on tie nets of their own, 0 shared.

Pair
====

The pair's sign-off on the views of 1.2 passed 27 checks, record 16 of 16 among them, and stayed
open on its three ``tool:`` rows, tried again here: 411 abutted ``bm_*`` nets without parasitics,
hold at the pair's inputs through the block models (-1.284 ns slow, -0.851 ns typical,
-0.597 ns fast at ``west_iq_valid``, where flat timing against the blocks' registers passes every
port hold), and the 274 abutted ports with no port buffer at this level. Its power through the
block models is 107.21 mW.

CI
==

``.ci/run`` on a clean clone of commit 4513916 with an empty ``HOME``, beside the pair's
sign-off step: 13 of 13 steps pass in 481 s (8 min 3 s).
