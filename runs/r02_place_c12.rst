..  ---------------------------------------------------------------------------
..  r02_place_c12.rst
..  First placement of the full design
..  ---------------------------------------------------------------------------

======================================
Run 02: First Placement, CANDIDATES 12
======================================

The first run of the flow from synthesis to detailed placement on the full RTL, before the size
parameter was fixed, with scan flops, clock gates, 5% derates and the specification's
uncertainty, and ideal clocks. It showed that no RTL change was needed for placed timing.

==========  ======================  ======================
Clock       Global placement        Detailed placement
==========  ======================  ======================
clk_cf      WNS +0.61 ns, TNS 0     WNS +0.55 ns, TNS 0
hclk        WNS +6.91 ns, TNS 0     WNS +6.88 ns, TNS 0
==========  ======================  ======================

The worst clk_cf path ran between two CORDIC iteration stages
(``u_cordic.g_lane[1].rotor[0][95]`` to ``rotor[0][155]``), 20 cells with an arrival of 8.76 ns.
Its start flop had a clock-to-output of 0.87 ns because of the fanout of the sign bit that
selects add or subtract in every bit of the stage. The worst hclk path was ``ahb_hwdata[1]`` to
the staging register, with 6.88 ns to spare. The pass-through took 0.03 ns from the west pin to
stage 1 and 0.41 ns from stage 2 to the east pin, with 2.15 ns from stage 1 to stage 2 across the
die.

Outline: core 1784.64 x 2230.20 um, die 1804.80 x 2252.88 um, utilization 52.03% at the
floorplan and 53% after placement. Placed cells: 45,065.
