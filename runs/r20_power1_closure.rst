..  ---------------------------------------------------------------------------
..  r20_power1_closure.rst
..  Closure runs of the release 1.2 flow
..  ---------------------------------------------------------------------------

=====================================
Run 20: Closure of the 1.2 Flow
=====================================

Run 20 is two passes of the release 1.2 flow in the working tree, at 8 threads, with the fixes
of run 19: gate groups bounded at 27 fF, padding planned on one timing snapshot, recovery that
holds the reset tree and never uses delay cells, and a balance stage that reads the detailed
route's parasitics, routes the trunk again whole and holds the nets that antenna diodes joined.
The first pass (20a) was signed off for its figures of record; the second (20b) added the
recovery hold on the SRAM input drivers and moved design repair ahead of the padding.

Structure
=========

The placed database of 1.1 gave 1,187 gate copies (4.7 registers each, up to 27.0 fF
estimated) and 39 leaf buffers. The 1,199 sinks of ``clk_cf`` made a tree of branchings 5, 5
and 6 under the trunk (186 buffers, 150 leaf drivers), and ``hclk`` a root over 5. Power
recovery held 462 cells of the reset tree in 20a. On placement estimates the insertion delay was
2.280 ns and the skew, before padding, 0.678 ns at slow.

Padding on the global routes
============================

Both passes padded on the global routes with the correlated layer values, and the routed result
decided against it.

==========================  ===============  ===============
Figure                      20a              20b
==========================  ===============  ===============
Global route, before        2.679 / 1.174    3.048 / 1.531
Padding buffers             361              446
Global route, after         2.536 / 0.554    2.746 / 0.811
Routed                      2.234 / 0.627    2.614 / 0.884
Setup WNS, routed, slow     +0.280 ns        +0.070 ns
==========================  ===============  ===============

Figures are clk_cf insertion delay / skew at slow, in ns. In 20b the latest sinks sat behind four
padding buffers in series at the input of a top-level branch, which the global route had read
0.6 ns early. The upper levels of the tree carry the largest errors of the global-route estimate
between branches (run 19), so a window on those arrivals cannot be trusted there. The flow now
pads only on the routed, extracted arrivals, at every level of the tree from one snapshot, and
the global-route stage repairs setup and hold against the unbalanced clock.

Routed balance of 20a
=====================

The balance stage added 10 padding buffers and 36 hold buffers, resized 4 cells for setup, held
382 nets and 112 drivers against RSZ-0074, changed 50 cells and rerouted 97 nets with no
router marker. Setup repair stopped at +0.30 ns, short of its 0.35 ns margin, on paths whose
drivers were held.

==========================  ===========  ===========
Figure                      Routed       Final
==========================  ===========  ===========
clk_cf insertion, slow      2.234 ns     2.227 ns
clk_cf skew, slow           0.627 ns     0.448 ns
clk_cf insertion, typ       n/a          1.406 ns
clk_cf skew, typ            n/a          0.244 ns
clk_cf insertion, fast      0.935 ns     0.931 ns
clk_cf skew, fast           0.215 ns     0.146 ns
Setup WNS, slow             +0.280 ns    +0.300 ns
Hold WNS, slow / fast       +0.02/-0.04  +0.18/+0.03
==========================  ===========  ===========

The sign-off run of 20a with ``--record`` and the checks that make figures of record (design,
bench, size, placement, routing, parasitics, corners, constrained, exceptions, sdc, slack,
power) passed every one of them: setup +0.402 ns, hold +0.043 ns, 53.947 mW, and it wrote the
rows of ``selenga_cfe_power1`` in ``runs/signoff.csv``. The power by class is as follows.

::

    class                      count   cell_mw   load_mw  total_mw
    clock gates                 1187     2.342     0.675     3.017
    trunk and tree buffers       189     1.234     0.938     2.172
    leaf buffers                  39     0.121     0.062     0.183
    padding buffers              371     0.710     0.279     0.988
    clock wire                     0     0.000     1.778     1.778
    registers                   5731     9.921     0.941    10.862
    logic                     136930     2.450     5.617     8.067
    delay cells                  548     0.319     0.076     0.395
    SRAMs                          6    26.431     0.053    26.484
    clock network                                            8.139
    all                                                     53.947

What failed
===========

- The final stage of 20a read four pins over their slew limit. Two of them were the SRAM inputs
  of run 19, whose drivers recovery had downsized. 20b holds the SRAM input drivers through
  recovery.
- The antenna probe on the GDS of 20a marked one gate of a scan flip-flop (``u_cordic.tag``,
  input on a long Metal4 run) at 200.37 against 200, where the flow's checker read 199.42. The
  flow's check and repair now reduce every standard-cell gate area by a margin of 5% while they
  run, which flags 18 nets on that database.
- Design repair on the extracted block in the balance stage stopped with RSZ-0074 on a net that
  an antenna diode joined after global routing, so the balance stage does not run it.
- 20b was stopped after its detailed route, once its insertion delay (2.614 ns) showed that the
  global-route padding had to go.
