..  ---------------------------------------------------------------------------
..  r03_route_c8.rst
..  First routed block at CANDIDATES 8
..  ---------------------------------------------------------------------------

==================================
Run 03: Routed Block, CANDIDATES 8
==================================

The block was taken from synthesis to GDS with ``make -C flow all`` (8 threads) at
``CANDIDATES`` = 8. The figures come from the stage reports of the flow (``flow/report.tcl`` and
``flow/clock_report.tcl``, OpenSTA with the flow's RC estimates after placement and its extracted
parasitics after routing), not from the sign-off command.

Outline: core 1741.44 x 2177.28 um (height 1.2503 times width), die 1761.60 x 2199.96 um,
utilization 51.99% at the floorplan and 54.7% when routed.

=========  =======  =======  =================  =================  ========  ==========
Stage      Cells    Area     clk_cf setup slow  clk_cf hold fast   Overflow  Router DRC
=========  =======  =======  =================  =================  ========  ==========
place      38,352   0.692    +0.05 ns, TNS 0    ideal clocks       n/a       n/a
cts        40,088   0.714    +0.41 ns, TNS 0    +0.04 ns           n/a       n/a
groute     40,409   0.716    met                met                0         n/a
route      40,470   0.717    +0.42 ns, TNS 0    +0.02 ns           0         0
=========  =======  =======  =================  =================  ========  ==========

Area is the standard-cell area in mm2. hclk meets with +6.56 ns of setup and +0.08 ns of hold at
the fast corner after routing.

The clk_cf tree reaches 5,457 sinks, the twelve SRAM clock pins included. After routing the
insertion delay is 2.146 ns and the skew 0.445 ns at the slow corner (limits 2.7 and 0.6 ns),
1.366 and 0.272 ns at typical and 0.906 and 0.168 ns at fast. An earlier pass of the tree gave
0.662 ns of skew, over the limit, and a later one 0.627 ns after routing. The tree was rebuilt
until the slow-corner skew stayed under the limit after routing.

Tie cells: one tie per flop without a reset made 4,589 ties at C = 12. Sharing them within the
Liberty limits removed most of that count, so the placed cells (38,352) are within 20% of the
planned 32,000.

The hold report to every SRAM input pin after routing (``sram_hold.txt``, hold slack in ns) has
its worst pins on the write ports, all positive at both corners:

::

    pin                                 slow_ns    fast_ns
    u_outbuf.u_macro/B_DIN[13]            0.090      0.050
    u_state0.u_macro/B_DIN[0]             0.090      0.030
    u_outbuf.u_macro/B_DIN[30]            0.130      0.060

Not checked in this run: the sign-off command's timing, layout, decks and logic groups, which run
separately on a copy of this database (run 05).
