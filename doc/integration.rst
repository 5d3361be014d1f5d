..  ---------------------------------------------------------------------------
..  integration.rst
..  Integration of the selenga_cfe macro into the chip
..  ---------------------------------------------------------------------------

=============================
Selenga-CFE Integration Notes
=============================

1 Design
========

``selenga_cfe`` is a hard macro on IHP SG13G2 with its own clock trees, scan chains and power
grid up to TopMetal1. The chip places it with its pass-through bus on the west and east edges,
feeds it from its TopMetal2 grid and abuts up to four copies in one row, so that the B-mode bus
runs through the row with no routing between the copies. The function and the ports are those of
the Selenga-CFE Specification and the Selenga-CFE Interface.

Every figure below names the run that made it. The block is delivered as release 1.4, commit 29bba4f, which repairs
two faults of the RTL of releases 1.0 to 1.2 (section 12.2) and is laid out anew by the flow of
release 1.2 with the same ports, pins, pin order, outline and macro placement (Selenga-CFE
Specification, sections 12.2 and 15). Run 46, in the working tree, and run 47, a ``make signoff``
from a clean checkout that rebuilt the same layout, made the figures of 1.4 given here. Release
1.2, commit 4513916, recovered clock power on the synthesized netlist of release 1.1, and its
figures come from runs 25 and 26. Where a section gives figures of release 1.1, they come from runs
12 and 16 and name them; release 1.1 is commit bf92de5, release 1.0 with ECO 1, a metal-only repair
of the antenna rule at 13 SRAM address inputs (section 12). The outline, the pins and the grid are
those fixed at the first freeze.

2 Hand-off Views
================

``make views-1.4`` builds the views of release 1.4 from ``build/selenga_cfe_fix1/`` into
``build/selenga_cfe_views_1.4/``, checks that every file of the set is present and complete, and
checks every boundary arc of the three Liberty models against the routed block at its corner.
Each model and its SPEF are written in a session that reads the libraries of its own corner
alone. ``make views`` builds the set of release 1.2 into ``build/selenga_cfe_views/``, and
``make views-1.1`` and ``make views-1.0`` those of release 1.1 (from the ECO's database) and of
release 1.0 (from the block flow's) into ``build/selenga_cfe_views_1.1/`` and
``build/selenga_cfe_views_1.0/``.

The set contains these files.

=====================================  ===================================================
File                                   Contents
=====================================  ===================================================
``selenga_cfe.gds``                    Layout of the routed block
``selenga_cfe.lef``                    Abstract with pins and obstructions
``selenga_cfe.v``                      Final netlist, without fill cells
``selenga_cfe_slow_1p08V_125C.lib``    Timing model at slow (1.08 V, 125 C)
``selenga_cfe_typ_1p20V_25C.lib``      Timing model at typical (1.20 V, 25 C)
``selenga_cfe_fast_1p32V_m40C.lib``    Timing model at fast (1.32 V, -40 C)
``selenga_cfe_slow_1p08V_125C.spef``   Parasitics of the netlist at slow
``selenga_cfe_typ_1p20V_25C.spef``     Parasitics of the netlist at typical
``selenga_cfe_fast_1p32V_m40C.spef``   Parasitics of the netlist at fast
``selenga_cfe.sdc``                    Constraints under which the models were written
``selenga_cfe_func.sdc``               Constraints of the functional mode
``selenga_cfe_shift.sdc``              Constraints of the scan shift mode
``selenga_cfe_pins.txt``               Pin-order file (section 3.3)
=====================================  ===================================================

The Liberty check requires every arc within 100 ps of the routed block. Its largest differences
are given in the table.

==========  ==========================  =============================
Corner      Largest difference          Run
==========  ==========================  =============================
slow        65.7 ps (clock to output)   run 46 (57.0 ps in 1.2, 67.6 ps in 1.1)
typical     51.0 ps (clock to output)   run 46 (45.1 ps in 1.2, 53.6 ps in 1.1)
fast        38.1 ps (clock to output)   run 46 (36.3 ps in 1.2; estimate, section 11)
==========  ==========================  =============================

The mode constraints take their port budgets from the mean clock arrival of the block's own
layout, which they compute with the procedures of the sign-off command (section 6.1). The chip
reads the models with ``selenga_cfe.sdc`` or with its own constraints.

3 Outline and Pins
==================

3.1 Outline
-----------

The outline has been fixed since the first RTL freeze. The core is centred in the die with its
origin at the die's lower left corner.

==========================  =========================  ===================================
Quantity                    Value                      Run
==========================  =========================  ===================================
Die (w x h)                 1,761.60 x 2,199.96 um     fixed at the first freeze, run 12
Core (w x h)                1,741.44 x 2,177.28 um     fixed at the first freeze, run 12
Ring, west and east         10.08 um                   fixed at the first freeze, run 12
Ring, south and north       11.34 um                   fixed at the first freeze, run 12
Utilization, floorplan      52.36%                     run 12
Utilization, routed         56.6%                      run 12
==========================  =========================  ===================================

3.2 Pin sides
-------------

The pass-through bus is on the west and east edges, every other signal pin is on the south edge,
and the north edge has no pins. The supply pins are straps over the whole block (section 7.1).

=======  =====  =========  ======================  ================================================
Edge     Pins   Layer      Offsets (um)            Contents
=======  =====  =========  ======================  ================================================
West     137    Metal5     1,183.98 to 1,355.34    ``bm_in_data``, ``bm_in_tag``, ``bm_in_valid``
East     137    Metal5     1,183.98 to 1,355.34    ``bm_out_data``, ``bm_out_tag``, ``bm_out_valid``
South    179    Metal4     604.64 to 1,026.40      AHB, IQ, clocks and resets, results, scan
North    none
=======  =====  =========  ======================  ================================================

The pins are those of run 12, and the pin rules are fixed settings of the block flow.

On the south edge the groups run from west to east in the order AHB, IQ, ``hresetn``,
``hclk``, ``clk_cf``, ``rst_cf_n``, results and scan, at a pitch of 1.92 um with 20 um between
groups. ``clk_cf`` sits at 880.80 um, the middle of the edge. Every signal pin is 0.20 um wide and
1.0 um long.

3.3 Pin-order file
------------------

``selenga_cfe_pins.txt`` lists every pin with its edge, its order along the edge, its layer, the
offset of its centre and its width. Offsets count from the die's lower left corner, along y on
the west and east edges and along x on the south edge and for the supply straps. The file is
generated from the routed database and is the reference for the chip's pin planning.

4 Pass-through and Abutment
===========================

4.1 Twin rule
-------------

Every ``bm_out`` pin lies at exactly the offset and on the layer of its ``bm_in`` twin. The 137
pairs are on Metal5 at a pitch of 1.26 um (three Metal5 tracks), from ``bm_in_data[0]`` at
1,183.98 um to ``bm_in_valid`` at 1,355.34 um, in the order data, tag, valid. The pins lie at the
height of macro row 2, where the bus crosses the block on a band of Metal5 that the power grid
leaves free.

4.2 A row of four
-----------------

Copies of the block are placed at a horizontal pitch of 1,761.60 um, the die width, with the same
y and orientation R0, so that each east edge touches the next west edge and every ``bm_out`` pin
meets its ``bm_in`` twin with no added wire. Each copy registers the bus in two ``clk_cf`` stages,
the first in its west margin and the second in its east margin, and a beat leaves each copy
exactly two cycles after it enters. Four copies therefore take 8 cycles from the first
``bm_in`` to the last ``bm_out``. The chip drives the first ``bm_in`` and takes the last
``bm_out`` with the budgets of section 6.1.

The path across each seam runs from stage 2 of one copy to stage 1 of the next. The pair
(``selenga_cfe_pair``) times it flat, with both routed netlists and their parasitics, and with
its own clock tree driving both copies.

==================  ===========  ===========  ========
Link across a seam  Setup (ns)   Hold (ns)    Run
==================  ===========  ===========  ========
slow                +6.988       +1.115       run 12
fast                +8.610       +0.380       run 12 (estimate, section 11)
==================  ===========  ===========  ========

All 137 bits of the pair are joined by abutment with no added routing, and the pair's DRC
passed with the two copies touching (run 12), so abutted copies need no gap between them.

5 Clocks
========

5.1 Insertion delay and skew
----------------------------

``clk_cf`` enters at the middle of the south edge and ``hclk`` beside it. The table gives the
latest arrival (insertion delay), the earliest arrival and the skew from each clock pin to its
sinks on the final database. The ``clk_cf`` sinks include the twelve SRAM clock pins. The
Selenga-CFE Specification, section 12, limits ``clk_cf`` to 2.7 ns of insertion delay and 0.6 ns
of skew at slow, and releases 1.2 and 1.4 set themselves 2.6 ns (section 12.2).

=========  =========  ======  ================  ==============  =========  =============================
Clock      Corner     Sinks   Insertion (ns)    Earliest (ns)   Skew (ns)  Run
=========  =========  ======  ================  ==============  =========  =============================
clk_cf     slow       5,577   1.976             1.520           0.456      run 46
clk_cf     typical    5,577   1.297             0.955           0.342      run 46
clk_cf     fast       5,577   0.890             0.629           0.260      run 46 (estimate, section 11)
hclk       slow       197     0.922             0.770           0.152      run 46
hclk       typical    197     0.570             0.478           0.091      run 46
hclk       fast       197     0.361             0.304           0.057      run 46 (estimate, section 11)
=========  =========  ======  ================  ==============  =========  =============================

Release 1.2 had 1.937 ns of insertion delay and 0.446 ns of skew at slow (run 26), and release
1.1 2.511 ns and 0.482 ns (run 12). The chip must use the insertion delay of release 1.4 for the
row, 0.039 ns more at slow than 1.2, which moves every copy's clock-to-output and input budgets
by the same amount. Copies of different releases must not share a row without balancing their
clock pins by that difference (section 5.2). The target of releases 1.2 and 1.4 is 2.6 ns at
slow, 0.1 ns inside the limit.

The Liberty models carry the same trees as minimum and maximum clock-tree arcs on ``clk_cf`` and
``hclk``, which the chip's clock tree can balance against.

5.2 Balancing the row
---------------------

Every copy in a row must see ``clk_cf`` at its pin at nearly the same time. A copy whose clock
arrives later than its western neighbour's takes the difference from the hold margin of the seam,
and one whose clock arrives earlier takes it from the setup margin. The skew of ``clk_cf`` between
the pins of neighbouring copies must stay well below the fast hold margin of the seam in section
4.2, which already includes the skew of the pair's own tree. ``hclk`` serves only the AHB slave
and the ``hclk`` side of the crossings in each copy, and has no path between copies.

6 Port Timing
=============

6.1 Budgets and their reference
-------------------------------

The block meets the budgets of the Selenga-CFE Specification, section 13. An input budget is
the latest arrival of the input, and an output budget the time that the chip needs after the
output, both counted from the mean arrival of the clock at the block's registers. The minimum input and output delay
is 0 in every case.

=========================  =================  ==================  ======================
Port group                 Clock              Input (ns)          Output (ns)
=========================  =================  ==================  ======================
``bm_*``                   ``clk_cf``         4.0                 4.0
``iq_*``                   ``clk_cf``         5.5                 none
``res_*``                  ``clk_cf``         5.0                 5.0
``ahb_*``, ``hresetn``     ``hclk``           9.0                 9.0
``scan_*``, func           own clock          50% of the period   50% of the period
every port, shift          own clock          10.0                10.0
=========================  =================  ==================  ======================

``rst_cf_n`` is bounded by a maximum delay of 10 ns from its pin instead of a budget, and has no
hold check. The reference arrivals that the sign-off run measured on the block are given in the
table.

=========  =============  ==============  =============================
Corner     clk_cf (ns)    hclk (ns)       Run
=========  =============  ==============  =============================
slow       2.109          0.916           run 12
typical    1.377          0.562           run 12
fast       0.954          0.361           run 12 (estimate, section 11)
=========  =============  ==============  =============================

6.2 Input hold at the models
----------------------------

The Liberty models count every arc from the block's own pins. Their hold arcs ask the data at an
input to stay stable for the time below after the clock edge at the block's clock pin, because
the capture registers see the edge only after the clock tree. The chip must give each input at
least this hold, for example by timing its drivers against the block's clock arrival or by delay
cells. The table gives the largest hold arc of each port group.

======================  ===========  ===========  ===========  ==============================
Port group              Slow (ns)    Typ (ns)     Fast (ns)    Run
======================  ===========  ===========  ===========  ==============================
``iq_*``                1.178        0.752        0.507        run 46, fast an estimate
``scan_en``             1.063        0.669        0.444        run 46, fast an estimate
``res_ready``           0.975        0.625        0.418        run 46, fast an estimate
``bm_in_*``             0.640        0.440        0.306        run 46, fast an estimate
``scan_in``             0.464        0.346        0.262        run 46, fast an estimate
AHB inputs              0.212        0.130        0.087        run 46, fast an estimate
``scan_mode``           0.081        0.111        0.106        run 46, fast an estimate
``hresetn``             -0.078       -0.036       -0.022       run 46, fast an estimate
======================  ===========  ===========  ===========  ==============================

The pair shows what happens when this hold is left out. It has no registers of its own, so its
input budgets count from the ideal clock at its ports, and the sign-off run reads hold at its
inputs against the block models as -1.83 ns at slow, -1.25 ns at typical and -0.89 ns at fast
(an estimate), worst at ``scan_in[1]`` of the west copy (run 12), while the blocks' registers see
``clk_cf`` 2.58 ns after the pair's clock port at slow. Flat timing of the pair against the
blocks' registers met hold at every port, by 0.414 ns at slow and 0.079 ns at fast (an
estimate), both at ``scan_in`` (run 12).

7 Power
=======

7.1 Pins, straps and layers
---------------------------

The block has one supply, VDD and VSS, with no separate SRAM supply. Its grid is built in these
layers:

- Metal1 rails, 0.44 um, along every standard-cell row,
- Metal5 stripes, 1.8 um at a 15 um pitch, over every macro, crossing its Metal4 supply pins,
  with a band over row 2 left free for the pass-through bus,
- TopMetal1 straps, 2.2 um wide and running north to south over the whole block, which are the
  supply pins.

The TopMetal1 straps alternate between the nets. Each net has 44 straps at a pitch of 39.36 um,
the first VSS strap centred at x = 23.68 um and the first VDD strap at x = 43.36 um, each
running from y = 11.12 um to y = 2,188.84 um. The block has no shape on TopMetal2.

7.2 Chip grid and feed points
-----------------------------

The block expects the chip to feed it through horizontal TopMetal2 straps over the block, 10 um
wide at a pitch of 60 um, as the pair draws them. In block coordinates the VSS straps are centred
at y = 10.5 um and the VDD straps at y = 40.5 um, plus multiples of 60 um. Every crossing where a
TopMetal1 strap of a net lies wholly under a TopMetal2 strap of the same net is a feed point,
which gives 1,584 feed points on each net. The static IR analysis of the block feeds it at exactly
these points. They are listed in the generated power section of the block's sign-off
configuration, which ``make signoff`` checks against the routed grid.

A chip grid at another pitch or offset moves the feed points, and the block's IR figures then no
longer apply until the section is regenerated and the analysis repeated.

7.3 IR-drop budget
------------------

The static IR drop is limited to 3% of the supply per rail, shared as 2.5% inside the block and
0.5% in the chip grid above it. The table gives the shares and the drops measured at 1.2 V.

===========================  ========  ==================  ==================  ========
Part                         Limit     Worst drop, VDD     Worst drop, VSS     Run
===========================  ========  ==================  ==================  ========
Block, fed at its points     2.5%      0.094% (1.13 mV)    0.098% (1.17 mV)    run 12
Pair grid above the blocks   0.5%      0.024% (0.29 mV)    0.027% (0.32 mV)    run 12
===========================  ========  ==================  ==================  ========

In release 1.4 the block's worst drop on either rail is 0.098% (1.17 mV, run 46).

The block draws 53.98 mW on the sign-off workload in release 1.4 (run 46), and drew 58.8 mW in
release 1.0 (run 12). The pair's analysis counts each copy at
the power of its own run.

7.4 TopMetal2 rules
-------------------

Two rules of the kit shape the chip grid over the block:

- TM2.bR: TopMetal2 lines must be at least 5 um apart where one of them is wider than 5 um and
  they run side by side for more than 50 um. The pair's grid keeps at least 13.16 um (run 12).
- Slt.c.TM2: solid TopMetal2 may be at most 30 um wide without a slit. The pair joins its channel
  grid to the straps over the blocks with ladders of two 10 um bars and rungs, since a solid
  41 um bridge broke this rule (run 07).

8 Resets
========

Both resets are active low and asserted asynchronously. They are combined in one gate ahead of
the ``hclk`` synchronizer that resets the configuration holding register, so that register returns
to the default set whenever both are low at once, however briefly. It is released two ``hclk``
edges after the first of the two resets rises. The chip must therefore plan its reset sequence
with the two resets either overlapping or apart, as the table gives.

=============  ===============  ================================================================
Reset          Minimum length   Effect
=============  ===============  ================================================================
``rst_cf_n``   4 ``clk_cf``     Clears the core pipeline, the output buffer, the slots, the
               periods          neighbor record, the active and pending configuration, the
                                status counters and the ``clk_cf`` side of both handshakes. The
                                core is released two ``clk_cf`` edges after the rise and then
                                reloads the holding register, so an applied configuration
                                survives when no bus reset overlaps. The pass-through drops its
                                beats while the core is in reset. The memories keep their
                                contents.
``hresetn``    4 ``hclk``       Clears the ``hclk`` side of both handshakes and, from the second
               periods          ``hclk`` edge, the staging registers and the apply request.
                                ``ahb_hreadyout`` is high and no transfer is accepted. The
                                holding register keeps its set, and a transfer cut short is sent
                                again, with its flush flag, when the reset ends.
Both           4 ``hclk``       The effects of both rows, and the holding register returns to
               periods of       the default set with no transfer owed. Required at power-up.
               overlap
=============  ===============  ================================================================

Resets that do not overlap in this way must lie apart, one rising at least one ``hclk`` period
(20 ns) before the other falls, so that the applied set is kept. ``rst_cf_n`` reaches the gate
within its 10 ns bound and ``hresetn`` within the 11 ns that its 9 ns AHB input budget leaves of
the ``hclk`` period, so closer edges can leave a short pulse at the gate, which can reset the
holding register or only part of it.

``rst_cf_n`` is timed as an asynchronous input with a 10 ns bound to its synchronizers, and
``hresetn`` as an AHB input released in step with ``hclk``. In scan mode ``scan_mode`` bypasses
both reset synchronizers. The full rules are in the Selenga-CFE Specification, sections 8.3, 9.2
and 9.3.

9 Scan
======

The block has full scan in nine chains, stitched by placement inside each clock domain. Each chain
shifts from ``scan_in[k]`` to ``scan_out[k]``, one position per rising edge of its clock. The modes
are set by ``scan_en`` and ``scan_mode`` as the table shows.

=======  ============  ==============  ================================================
Mode     ``scan_en``   ``scan_mode``   Use
=======  ============  ==============  ================================================
func     0             0               Normal operation
shift    1             1               Scan shift at 20 MHz on both clocks
=======  ============  ==============  ================================================

In shift every clock gate passes its clock, the reset synchronizers are bypassed, and every port
has a budget of 10 ns on a 50 ns period. The chains are given in the table.

=======  ==========  =======  ========
Chain    Clock       Length   Run
=======  ==========  =======  ========
0 to 6   ``clk_cf``  695      run 46
7        ``clk_cf``  688      run 46
8        ``hclk``    197      run 46
=======  ==========  =======  ========

The 5,750 scan flip-flops are all on a chain, and a flush of every chain on the final netlist
passed with no miss (run 46). Releases 1.0 to 1.2 had 5,731 in chains of 685 to 693 (run 12).
Each chain ends on the register of its clock nearest its ``scan_out`` pin. The order of every
chain, by instance name of the final netlist, is in ``build/selenga_cfe_fix1_base/scan_chains.txt``,
written by the block flow of release 1.4 (``build/selenga_cfe/scan_chains.txt`` for 1.0 to 1.2).

10 Keep-outs and Layers
=======================

The block routes its signals on Metal2 to TopMetal1 and uses Metal1 for its cell rails. The
abstract obstructs Metal1 to TopMetal1 whole, from (0, 0) to (1,761.60, 2,189.25) um (run 12),
so that the chip routes nothing over the block below TopMetal2. The obstruction stops 10.71 um
short of the north edge, and the chip should still treat the whole outline as blocked on these
layers. TopMetal2 is free for the chip grid of section 7.2 under the rules of section 7.4. The
signal pins meet the die edge, and abutted copies touch with no gap (section 4.2).

11 SRAM Timing Views
====================

The block holds six two-port SRAMs of the kit (four ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` and two
``RM_IHPSG13_2P_512x32_c2_bm_bist``). The kit has no SRAM view at -40 C, so the fast corner reads
the SRAMs' -55 C view beside the standard cells at -40 C, in the block flow, in the sign-off run
and in the views. The views used are given in the table.

=========  ===================  ===================  ====================================
Corner     Standard cells       SRAMs                Figures
=========  ===================  ===================  ====================================
slow       slow_1p08V_125C      slow_1p08V_125C      exact
typical    typ_1p20V_25C        typ_1p20V_25C        exact
fast       fast_1p32V_m40C      fast_1p32V_m55C      estimates
=========  ===================  ===================  ====================================

Every fast figure in these notes comes from a session that read the -55 C SRAM view, and is marked
as an estimate. This covers the fast clock figures, the fast hold arcs and the fast Liberty model.
The block's hold margin at fast, +0.058 ns in both modes (run 12), is the smallest of its
sign-off and rests on the same view.

12 Known Limits and Open Items
==============================

The block ``selenga_cfe`` is signed off in releases 1.0, 1.1, 1.2 and 1.4 (runs 12 and 14 for
1.0, runs 16 and 17 for 1.1, run 26 for 1.2 and runs 47 and 48 for 1.4: its whole run and its
release run end SIGNOFF PASS). The pair ``selenga_cfe_pair`` is not signed off: its sign-off ends
OPEN on the ``tool:`` rows, and the items below stay open.

=================================  =============================================================
Item                               State
=================================  =============================================================
Hold at the pair inputs            Open (tool). Against the block models, -1.602 ns at slow
                                   and -0.719 ns at fast (an estimate) at ``iq_i[11]`` of the
                                   west copy on the pair of 1.4 (run 46), -1.284 ns and
                                   -0.597 ns on the pair of 1.2 (run 26), and -1.833 ns and
                                   -0.892 ns on the pair of 1.1 (run 27). Flat timing met every
                                   port hold, by +0.041 ns at fast on the pair of 1.4 (run 46).
                                   The chip must give the hold of section 6.2.
Parasitics of the abutted nets     Open (tool). The 411 nets joined by abutment have no wire to
                                   extract (runs 26, 27 and 46). Flat timing times the seam
                                   (section 4.2).
Port buffers of the bm ports       Open (tool). The 274 ``bm_in`` and ``bm_out`` ports meet a
                                   port buffer inside the block, which the model does not show
                                   (runs 26, 27 and 46).
Block cell count                   The locked limits plan 64,000 cells where the specification
                                   plans about 32,000. Synthesis gives 41,794 cells in releases
                                   1.0 to 1.2 (run 12) and 41,946 in release 1.4 (run 46).
Fast SRAM view                     Fast figures rest on the -55 C SRAM view (section 11).
=================================  =============================================================

12.1 Antenna rule at the SRAM inputs
------------------------------------

The kit's antenna deck finds no marker in the GDS of either release. A copy of that deck with its
diode credit removed marks, in release 1.0, 18 gate shapes at the address decoders of the SRAMs,
behind nine address inputs on eight nets, at cumulative ratios of 213 to 277 against 200 (run
15). The flow's antenna check had passed them, because it leaves out the ratio that each SRAM's
own wiring from the pin to its gate already reaches (72 to 82 on Metal2, given as
``ANTENNAMAXAREACAR`` in the SRAM abstracts). Release 1.1 repairs them with a Metal5 jumper beside
each of the 13 SRAM pins of the seven signal nets and a Metal3 link on the tie net of the BIST
address pins. The stricter deck then finds no marker in the block or in the pair (``make
antenna-probe-eco1`` and ``make antenna-probe-pair-eco1``, run 16).

Release 1.2 meets the rule in its own flow: its antenna check and repair read each SRAM input's
own ratio and a 5% margin on standard-cell gates, and each BIST address pin that reaches its gate
only on Metal3 has a tie cell of its own. The stricter deck finds no marker in the block or the
pair of release 1.2 (``make antenna-probe-power1`` and ``make antenna-probe-pair-power1``, run
21).

A parent design that routes into an SRAM of its own should add the SRAM's ``ANTENNAMAXAREACAR``
to the routed ratio of each input, as ``eco/antenna_views.tcl`` does for this block.

12.2 Faults of releases 1.0 to 1.2
----------------------------------

Releases 1.0 to 1.2 and the compact derivative keep two faults of the RTL, which release 1.4
repairs. A chip that uses one of them must avoid both cases in software:

- Two activations with no result between them leave the record of complete lines in place, so
  lines decided under the earlier configuration vote in the first line after the second
  activation. Software that applies or flushes twice must let a final firing produce a result
  between the two activations, or reset the core.
- A read of HOLD_LOW in the transfer right after an APPLY returns the old holding register.
  HOLD_HIGH, and HOLD_LOW one transfer later, show the applied set.

13 Compact Derivative
=====================

The compact derivative, planned as release 1.3 and not released, is the block at 60%
utilization for a shorter row (Selenga-CFE Specification, section 14). It keeps the ports, their
edges, layers and order, the twin rule and the logic of release 1.2, with the faults of section
12.2, and has its own outline, pin offsets and grid. The module, the GDS cell
and the port names stay ``selenga_cfe``, so a chip takes one release or the derivative, never
two in one library. The derivative is built by ``make compact`` and its views by
``make views-compact`` into ``build/selenga_cfe_views_compact/``, with the same files as the set
of section 2.

13.1 Outline and pins
---------------------

The table compares the outline and the pins of the derivative with those of release 1.2. The
derivative's figures are those of its floorplan and pin stages (run 35).

==============================  ==========================  ==========================
Quantity                        Release 1.2                 Derivative
==============================  ==========================  ==========================
Die (w x h)                     1,761.60 x 2,199.96 um      1,646.88 x 2,056.32 um
Core (w x h)                    1,741.44 x 2,177.28 um      1,626.72 x 2,033.64 um
Ring, west and east / south     10.08 / 11.34 um            10.08 / 11.34 um
Utilization, floorplan          52.36%                      60.01%
West and east pins, Metal5      1,183.98 to 1,355.34 um     1,078.14 to 1,249.50 um
South pins, Metal4              604.64 to 1,026.40 um       547.04 to 968.80 um
``clk_cf`` pin                  x = 880.80 um               x = 823.20 um
Row of four                     7,046.40 um                 6,587.52 um
==============================  ==========================  ==========================

Every ``bm_out`` pin lies at the offset and on the layer of its ``bm_in`` twin, at a pitch of
1.26 um in the order data, tag, valid, as in section 4.1. Copies abut at a pitch of 1,646.88 um
with the same y and orientation R0.

13.2 Grid and feed points
-------------------------

The straps keep the widths, pitch and offsets of section 7.1, drawn over the new outline: 41
TopMetal1 straps a net. With the chip grid of section 7.2, the derivative has 1,394 feed points
on VDD and 1,353 on VSS; the top VSS strap of the chip grid lies above the core. The points are
generated into ``signoff/selenga_cfe_compact_sources.toml`` by ``flow/power_sources.py``, which
``make ci`` and ``make signoff`` check against the grid.
