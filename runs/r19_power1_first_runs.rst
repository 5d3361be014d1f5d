..  ---------------------------------------------------------------------------
..  r19_power1_first_runs.rst
..  First runs of the release 1.2 flow
..  ---------------------------------------------------------------------------

=====================================
Run 19: First Runs of the 1.2 Flow
=====================================

Run 19 is the first pass of the release 1.2 flow (``flow/power1``) in the working tree, at 8
threads, from the placed tie cells of the block flow of 1.1. It took three attempts to reach a
routed, balanced and signed database; each one decided a change that the later runs keep. The
sign-off run of the third attempt (``signoff run signoff/selenga_cfe_power1.toml``) measured the
power.

Clock gates and tree
====================

Halving each enable's register box into groups of 30 fF gave 1,712 copies, barely fewer than the
1,799 of 1.1, because the registers of an enable are scattered. Groups grown by nearest neighbor
from a corner gave 1,092 copies (5.1 registers each) under the same bounds, and 39 leaf buffers.
The 1,106 sinks of ``clk_cf`` made a tree of branchings 4, 5 and 7 (165 buffers, 140 leaf drivers)
under the two trunk stages. On placement estimates the insertion delay was 2.260 ns and the
skew, before any padding, 0.754 ns at slow.

Padding and the global-route estimate
=====================================

Global routing with the technology LEF's layer values read the clock arrivals of 1.1 0.36 ns
early at slow against extraction, with a spread of 0.08 ns between sinks: the LEF gives Metal2
about half the capacitance that extraction finds. With the correlated layer values of the kit's
flow the spread about the routed arrivals stayed 0.07 ns, most sinks within 0.2 ns, and those
values are now set for every global-route estimate of 1.2.

The first attempt stopped at global route with setup at -0.75 ns, since hold repair and setup
repair ran against a tree that was not yet balanced. The second padded in rounds on the global
routes and overshot: a subtree read again after the level above it was padded got a second
buffer, and 405 buffers left 0.706 ns of skew on the estimates, with the latest sink 0.18 ns later
than before. Padding now plans every level on one timing snapshot, counts the padding of the
parents, and inserts afterwards: 277 buffers gave 0.621 ns on the estimates and 0.408 ns routed.

Routed balance
==============

The balance stage pads on extracted arrivals and repairs setup and hold, then routes the changed
nets again. Its first attempt stopped with DRT-1010 (non-orthogonal wires on 11 nets), because
extraction in the same session had dropped the router's patches from the wiring; it now reads the
parasitics that the detailed route stage extracted. On the second database (405 buffers from the
global route) it added 79 buffers and 172 hold buffers, changed 251 cells and rerouted 453 nets
with no marker.

=========================  ===========  ===========  ===========
Figure                     Routed       Balanced     Final
=========================  ===========  ===========  ===========
clk_cf insertion, slow     2.134 ns     2.063 ns     2.063 ns
clk_cf skew, slow          0.525 ns     0.463 ns     0.463 ns
clk_cf insertion, typ      n/a          1.346 ns     1.346 ns
clk_cf skew, typ           n/a          0.336 ns     0.336 ns
clk_cf insertion, fast     0.968 ns     0.929 ns     0.929 ns
clk_cf skew, fast          0.284 ns     0.263 ns     0.263 ns
Setup WNS, slow            +0.180 ns    +0.180 ns    +0.180 ns
Hold WNS, slow / fast      -0.26/-0.15  +0.16/+0.05  +0.16/+0.05
=========================  ===========  ===========  ===========

Power
=====

The sign-off measured 8.181 mW of clock power and 54.247 mW in all on the workload of 1.1, both
inside the targets. ``flow/power_classes.tcl`` splits it as follows.

::

    class                      count   cell_mw   load_mw  total_mw
    clock gates                 1092     2.158     0.675     2.833
    trunk and tree buffers       173     1.186     0.851     2.037
    leaf buffers                  39     0.121     0.062     0.183
    padding buffers              484     0.926     0.334     1.260
    clock wire                     0     0.000     1.868     1.868
    registers                   5731     9.914     0.937    10.851
    logic                     136497     2.449     5.551     7.999
    delay cells                  977     0.466     0.266     0.732
    SRAMs                          6    26.431     0.053    26.485
    clock network                                            8.181
    all                                                     54.247

Against 1.1 the gates saved 1.40 mW, as planned, the tree 0.88 mW, the padding 1.72 mW and the
clock wire 0.51 mW.

What failed
===========

The sign-off run of this database failed four checks, each answered in the flow:

- clocks: 16 register clock pins reached 161 ps at typical (limit 150 ps), behind gate copies of
  close to 30 fF estimated load. The groups are now bounded at 27 fF (1,187 copies).
- slack: the reset bound in shift mode (rst_cf_n through the scan bypass, 10 ns) missed by
  0.082 ns, because power recovery had turned five buffers of the reset tree into delay cells.
  Recovery now leaves the reset tree alone and may not use delay cells.
- parasitics: the repair route had ripped up a piece of the trunk's port net, which then started
  off its pin (RCX-0114). The trunk nets are now routed again whole in the repair route, and the
  stage and the final stage fail on that warning.
- electrical: two SRAM data inputs of ``u_outbuf`` reached 0.76 and 0.62 ns of slew at slow after
  the routed hold repair. Design repair now follows it.
