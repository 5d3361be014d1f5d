..  ---------------------------------------------------------------------------
..  r25_power1_fit_record.rst
..  Load fit of the clock drivers, routed upsizing and the figures of record
..  ---------------------------------------------------------------------------

=====================================================================
Run 25: Load Fit of the Clock Drivers and the Figures of Record
=====================================================================

Run 25 takes a copy of the build of run 24 forward with commit 2b074a2 from the gate copies
(``6_4_clock_leaves``) on, at the same thread counts, then runs the whole sign-off of
``signoff/selenga_cfe_power1.toml`` with ``--record``, the own clock slew check, the views, the
pair, and the pair's sign-off with ``--record``. Its final netlist and DEF are byte for byte those
of the clean ``make signoff`` of run 26.

Flow
====

- Load fit (``6_7_gate_fit``): 1,226 clock drivers; round 1 split 97 over 28.4 fF (worst
  35.3 fF), round 2 split 2 (worst 29.4 fF), round 3 found none: 99 copies added.
- Tree: ``clk_cf`` 1,289 sinks with branching 3, 7 and 8 (202 buffers with the trunk, 168 at
  the last level), ``hclk`` 42 sinks under 6, six SRAM taps.
- Global route: 96 delay cells moved to their SRAM inputs, no overflow; setup -0.570 ns at slow
  (24 endpoints), hold 0.000 ns at fast.
- Detailed route: insertion 1.964 ns and skew 0.466 ns at slow before padding, against 2.299 and
  0.801 ns in run 22: the drivers that legalization had pushed from their groups were the
  latest sinks.
- Balance stage: 2 padding buffers, 3 drivers upsized (``wire12520`` at 359.6 fF of 300,
  ``wire12407`` at 297.3 fF, ``wire12518`` at 272.5 fF, each ``sg13g2_buf_1`` to
  ``sg13g2_buf_2``), 53 changed cells, 114 nets rerouted, no router marker.
- Final: 43,169 cells, 55.8% utilization, no slew or capacitance violation, setup +0.220 ns at
  slow and hold +0.100 ns at fast (flow extraction); SRAM input hold at 332 pins +0.290 ns slow,
  +0.100 ns fast.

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

Own clock slew (``flow/power1/clock_slew.tcl``): worst sink 140.7 ps at typical
(``bm_out_data[111]``), 218.5 ps at slow and 92.8 ps at fast, reported; pass.

Sign-off with --record
======================

``SIGNOFF PASS selenga_cfe_power1: 30 passed`` (record not compared, since it was written):
setup +0.568 ns, hold +0.110 ns, clock slew 135.3 ps, clock power 7.544 mW, power 53.487 mW,
wire length 2.969 m. The rows of ``selenga_cfe_power1`` in ``runs/signoff.csv`` come from it
(commit b057711).

The pair's sign-off with ``--record`` read the block's sign-off report from
``build/signoff/selenga_cfe_power1/``, which this run had written elsewhere, so power, ir, drc,
lvs and levels stopped on the missing file and the power figure was dropped from the record.
With the report linked in place, ``--record --only power`` wrote it (107.206 mW). The pair's
rows (setup +1.221 ns, hold -1.284 ns through the block models) came from the two runs
(commit 4513916). Its three ``tool:`` rows stayed open as before.

Power by class
==============

From ``flow/power_classes.tcl`` on the power folder of this sign-off run:

::

    class                      count   cell_mw   load_mw  total_mw
    clock gates                 1286     2.551     0.691     3.241
    trunk and tree buffers       202     1.178     1.192     2.370
    leaf buffers                  39     0.120     0.064     0.184
    padding buffers                2     0.004     0.001     0.005
    other clock drivers            6     0.022     0.007     0.028
    clock wire                     0     0.000     1.715     1.715
    registers                   5731     9.928     0.951    10.879
    logic                     136726     2.463     5.686     8.149
    delay cells                  680     0.349     0.083     0.432
    SRAMs                          6    26.431     0.052    26.484
    clock network                                            7.544
    all                                                     53.487

The six other clock drivers are the SRAM taps. The gates take 0.23 mW more than in runs 21
and 22 (3.011 and 3.014 mW), and padding 0.385 and 0.558 mW less (0.390 and 0.563 mW).
