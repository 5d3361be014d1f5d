..  ---------------------------------------------------------------------------
..  r22_make_signoff_1_2b.rst
..  make signoff of the 1.2 candidate and its release run
..  ---------------------------------------------------------------------------

===============================================================
Run 22: make signoff of the 1.2 Candidate and its Release Run
===============================================================

Run 22 is ``make signoff`` from a clean clone of commit a4d8a48 (SRAM clock taps, routed hold
repair to 0.10 ns), started at 05:46. At 06:29, during the detailed route of 1.2 and before any
sign-off step, the clone was moved forward to commit 889c506, whose only change is the pair's
figures of record in ``runs/signoff.csv``. When the flow of 1.2 had ended (06:53), the run
``signoff run signoff/selenga_cfe_power1.toml --release -j 6`` was started in the same clone,
placed beside the locked limits, and the sign-off step of ``make signoff`` was stopped to give it
the cores; the pair's sign-off step was then not run. The session ended at 07:18 with the antenna
probe of the pair and the rtl, goals and record checks of the release run still running, so they
have no result.

Flow
====

The clock structure is that of run 21 with six SRAM taps (``sg13g2_buf_4``). Routed without
padding the insertion delay was 2.299 ns and the skew 0.801 ns at slow; the balance stage added
208 padding buffers, changed 366 cells and rerouted 592 nets with no router marker.

=========  ======  ================  ==============  =========
Clock      Corner  Insertion (ns)    Earliest (ns)   Skew (ns)
=========  ======  ================  ==============  =========
clk_cf     slow    2.029             1.617           0.412
clk_cf     typ     1.337             1.020           0.317
clk_cf     fast    0.922             0.676           0.246
hclk       slow    0.937             0.794           0.143
hclk       typ     0.584             0.492           0.092
hclk       fast    0.373             0.313           0.060
=========  ======  ================  ==============  =========

The flow read setup +0.260 ns at slow and hold +0.030 ns at fast, and SRAM input hold +0.150 ns
at slow and +0.030 ns at fast.

Steps that ended
================

::

    power1           pass         3623
    block            pass         2805
    eco1             pass          110
    power_sources    pass            2
    floorplan        pass           14
    floorplan_self   pass           76
    scan_shift       pass          218
    xcheck           pass           34
    formal           pass          628
    vote_loop        pass           64
    clock_slew       pass          460   worst register clock pin 149.3 ps at typical, 231.8 ps slow
    views            pass          546   Liberty within 59.1, 44.5 and 38.5 ps
    liberty_self     pass          136
    antenna_release  pass         1100
    pair             pass           54
    pair_self        pass          286
    flat_timing      pass          288   every endpoint: setup +0.257 ns slow, hold +0.025 ns fast
    power1_antenna   pass         1018   no marker in the block
    power1_signoff   stopped        64   for the release run
    pair_signoff     not run

The two own checks that failed in run 21 passed: the SRAM clock pins are no longer the worst
clock sinks, and the pair's flat hold at fast is +0.025 ns.

Release run
===========

The release run passed every check that ended before the session ended except one: lock,
design, size, structure, bench, placement, antenna, crossings, equiv, grid, coverage,
parasitics, corners, slack, clocks, constrained, exceptions, sdc, frozen, power, gatesim,
routing, drc, lvs, mutants and ir passed. It failed electrical:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_state3.u_macro/B_DIN[1] 0.5991 ns
         (at most 0.5952)

The pin is driven by ``hold13864``, a delay cell that the hold repair on the global routes
inserted after that stage's design repair, so nothing repaired its slew. Design repair must
follow the hold repair of the global-route stage, and the routed balance stage cannot run it
(RSZ-0074), so the next run must move it there.

Power on the workload, from its power check:

::

    class                      count   cell_mw   load_mw  total_mw
    clock gates                 1187     2.339     0.675     3.014
    trunk and tree buffers       189     1.238     0.986     2.224
    leaf buffers                  39     0.120     0.062     0.182
    padding buffers              208     0.398     0.165     0.563
    other clock drivers            6     0.022     0.007     0.028
    clock wire                     0     0.000     1.791     1.791
    registers                   5731     9.921     0.934    10.855
    logic                     136276     2.431     5.625     8.056
    delay cells                 1141     0.393     0.105     0.498
    SRAMs                          6    26.431     0.052    26.484
    clock network                                            7.803
    all                                                     53.696

The six other clock drivers are the SRAM taps.
