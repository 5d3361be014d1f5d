..  ---------------------------------------------------------------------------
..  r15_eco1.rst
..  ECO 1: antenna jumpers at the SRAM address inputs
..  ---------------------------------------------------------------------------

===========================================================
Run 15: ECO 1, Antenna Jumpers at the SRAM Address Inputs
===========================================================

The kit's antenna deck, the flow's ``check_antennas`` and the sign-off command's antenna check
pass the routed block of release 1.0. The stricter copy of the kit's deck, without its diode
credit, marks 76 markers on 18 gate shapes inside the SRAMs. ECO 1 clears every one of them on
the routed database of 1.0 with metal alone. This run is ``make eco1`` in the working tree on
the block that ``make -C flow all`` rebuilt from the commit of release 1.0 (its database is
identical to run 13's), followed by the ECO's sign-off run and the antenna probe.

1 The Marked Gates
==================

The probe (``flow/antenna_probe.py``) maps each marked gate through the SRAM's own layout to the
SRAM pin that drives it, and then to the block's net. On the GDS of 1.0 it reports:

::

    net            worst ratio  rule          pins
    net10486       276.54       Ant.b_Metal4  u_state3.u_macro/B_ADDR[7]
    net14097       264.95       Ant.b_Metal4  u_neighbor.u_macro/B_ADDR[7]
    net10496       263.07       Ant.b_Metal4  u_state3.u_macro/B_ADDR[4]
    net10520       255.63       Ant.b_Metal4  u_state2.u_macro/A_ADDR[7]
    net10483       241.00       Ant.b_Metal4  u_state3.u_macro/B_ADDR[8]
    net10480       237.25       Ant.b_Metal4  u_state3.u_macro/B_ADDR[9]
    tie_lo_10_net  217.99       Ant.b_Metal2  u_neighbor.u_macro/B_BIST_ADDR[7]
    net10489       213.35       Ant.b_Metal4  u_state1.u_macro/B_ADDR[6] u_state3.u_macro/B_ADDR[6]

    antenna probe: 76 markers on 18 gate shapes, 9 pins, 8 nets: FAIL

These are nine pins on eight nets. Run 12 had named seven pins on six nets, each taken as the
SRAM input pin nearest to a marker. The marked gates sit at the SRAMs' address decoders, about
330 um inside the macros from their pins, so that mapping was wrong for five of the six nets;
only net10489 was named correctly. The ECO repairs the eight nets found here.

2 Cause
=======

Each marked pin has its own wiring inside the SRAM before it reaches a gate. The SRAM abstract
gives it as ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAMAXAREACAR``, for example on ``B_ADDR[7]``
of the 1024-word macro:

::

    ANTENNAPARTIALMETALAREA 16.3761 LAYER Metal2 ;
    ANTENNAGATEAREA 0.20085 LAYER Metal2 ;
    ANTENNAMAXAREACAR 82.440129 LAYER Metal2 ;

The flow's check adds the routed wire to the pin's gate area and leaves out that ratio of 72 to
82 (``B_ADDR[4]`` to ``B_ADDR[9]`` and ``A_ADDR[7]``). On the seven signal nets the routed wire
runs up to 187 um on Metal4 from the SRAM pin before it joins its driver on Metal5, which is 115
to 187 of the ratio, so the check read 167 to 194 against 200 and passed. The deck's figures
agree with this to the digit: its Metal4 ratio equals the check's (186.83 on
``u_state3.u_macro/B_ADDR[7]`` in both), and its Metal2 ratio is the check's plus the SRAM's own
(88.07 = 6.20 + 81.87).

The tie net has a second cause. ``B_BIST_ADDR[2]`` and ``B_BIST_ADDR[3]`` declare their gate on
Metal3 (``ANTENNAGATEAREA 0.20085 LAYER Metal3``), so their 13.08 um2 of Metal2 inside the SRAM
has no gate until Metal3 is made. The router joined ``B_BIST_ADDR[7]`` to them by a Metal2 jog,
which put 16.11 + 2 x 13.08 um2 of Metal2 on the one gate of ``B_BIST_ADDR[7]`` (217.09 on Metal2
alone). The check ignores both the partial metal and the layer of the gate area.

With the SRAM's own ratio included (each SRAM input's gate area scaled by (200 - own ratio) / 200
in a session of ``eco/antenna_views.tcl``), the flow's check finds the seven signal nets:

::

    [INFO ANT-0002] Found 7 net violations.
    [INFO ANT-0001] Found 8 pin violations.

3 Repair
========

``make eco1`` (``eco/Makefile``) reads the final database and DEF of 1.0 and runs two stages at
8 threads into ``build/selenga_cfe_eco1``:

- ``eco/eco1_jumpers.py`` cuts, at every SRAM pin of the seven signal nets, the first Metal4
  run that the pin reaches below Metal5, and bridges the cut with 1.2 um of Metal5 over two Via4
  cuts. The bridge is placed from 1 um of the run's pin end outward, at the first place where no
  other Metal5 or Via4 shape of the block, power grid included, lies within 0.45 um. Each pin then
  joins its long wire only on Metal5, where the driver joins too. On the tie net, the Metal2 jog
  from ``B_BIST_ADDR[7]`` to ``B_BIST_ADDR[2]`` is replaced by a Metal3 link on the track that
  the net already uses, over a new Via2 at the end of the ``B_BIST_ADDR[2]`` stub.
- ``eco/eco1_final.tcl`` checks the antenna rule with the kit's figures and with the SRAM ratio
  (both must be 0), and writes the database, DEF, netlist and SDC. The flow's ``gds.py`` and
  ``layout_image.py`` then write the GDS and the picture.

Every one of the 13 SRAM pins took a Metal5 jumper, so no diode was needed. The log:

::

    jumpers: u_state3.u_macro/B_ADDR[9] on net10480: Metal4 run at x 1256.160 um cut from 1466.380 to 1467.580 um, 1.84 um from its pin end, bridged on Metal5
    jumpers: u_state3.u_macro/B_ADDR[8] on net10483: Metal4 run at x 1253.760 um cut from 1537.480 to 1538.680 um, 11.08 um from its pin end, bridged on Metal5
    jumpers: u_state3.u_macro/B_ADDR[7] on net10486: Metal4 run at x 1258.080 um cut from 1469.740 to 1470.940 um, 1.00 um from its pin end, bridged on Metal5
    ...
    jumpers: tie_lo_10_net: Metal2 link from B_BIST_ADDR[7] to B_BIST_ADDR[2] replaced on Metal3
    jumpers: 13 Metal5 jumpers on 7 nets, 1 Metal3 tie link
    Antenna violations: 0 with the kit's figures, 0 with the SRAM ratio

On ``u_state3.u_macro/B_ADDR[8]`` the first Metal4 piece (13.6 um) had no room for a bridge, so
the jumper sits 11 um into the next run, and the pin keeps 50 um of Metal2 and 14 um of Metal4
below it. The picture ``runs/eco1_jumpers.png``, which ``make eco1`` writes with ``eco/jumper_image.py``
(Metal2 to Metal5 only, 8 um square), shows the jumpers of
``B_ADDR[9]``, ``B_ADDR[6]`` and ``B_ADDR[7]`` of ``u_state3.u_macro`` beside its pins.

The table gives the cumulative ratio of each marked pin before the ECO (the probe) and after it
(the flow's check with the kit's figures plus the pin's own ``ANTENNAMAXAREACAR``, worst layer
below its driver; the probe finds no marker after the ECO). The limit is 200.

==================================  ==============  ========  =========
Pin                                 Net             Before    After
==================================  ==============  ========  =========
u_state3.u_macro/B_ADDR[7]          net10486        276.5     90.7
u_neighbor.u_macro/B_ADDR[7]        net14097        265.0     85.8
u_state3.u_macro/B_ADDR[4]          net10496        263.1     81.4
u_state2.u_macro/A_ADDR[7]          net10520        255.6     88.6
u_state3.u_macro/B_ADDR[8]          net10483        241.0     151.2
u_state3.u_macro/B_ADDR[9]          net10480        237.3     74.7
u_neighbor.u_macro/B_BIST_ADDR[7]   tie_lo_10_net   218.0     no marker
u_state3.u_macro/B_ADDR[6]          net10489        213.4     77.4
u_state1.u_macro/B_ADDR[6]          net10489        213.2     75.1
==================================  ==============  ========  =========

The other SRAM pins of the seven nets, which were not marked, read 169 to 193 before and 75 to
110 after. For the tie net the flow's check cannot give the figure, since it does not see the
Metal2 of ``B_BIST_ADDR[2]`` and ``[3]``.

4 First Sign-off Run and the Tie Link
=====================================

The first whole run of ``signoff/selenga_cfe_eco1.toml`` failed on one shape of the tie link:

::

    FAIL  routing  fail rules/Metal_Spacing/Metal2: 1 ... tie_lo_10_net at 450.243 568.928 um
    FAIL  drc      fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (450.44, 568.93)

The new Via2's Metal2 landing (0.21 um wide on a 0.20 um stub) stood 55 nm above the Metal2 jog
from ``B_BIST_ADDR[2]`` to ``B_BIST_ADDR[3]``, which left a notch. A Metal2 patch over the stub,
from the jog to the top of the landing, now fills it. Every other check of that run passed,
among them antenna, frozen, slack, LVS and goals, and the probe found no marker on its GDS.

5 Sign-off Figures
==================

The whole run of ``signoff/selenga_cfe_eco1.toml`` on the patched ECO (``-j 6``, 24 minutes, a
step of ``tests/signoff_steps.py`` in the working tree) ended, with the figures recorded in
``runs/signoff.csv`` by the first run and compared here:

::

    SIGNOFF PASS selenga_cfe_eco1: 31 passed; not applicable: rebuilt, levels, faults

The [frozen] table, against the final database of 1.0:

::

    ports 0 changes      netlist 0 changes     logic 0 changes      clock_tree 0 changes
    placement 0 changes  base_layers 0 changes pins 0 changes       pin_order 0 changes
    outline 0 changes    Metal1, Via1, Via3, TopVia1 and TopMetal1: 0 changes each
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

The ECO's own targets stand as goals in its configuration: at most 8 nets rerouted and no cell
added, removed, moved or resized, and setup and hold slack no worse than release 1.0's by more
than 10 ps. The margin allows for the longer address wires and for the coupling of their new
Metal5 pieces, but the worst paths do not run through them, and both slacks came out equal to
1.0's to the last digit:

========================  =========================  =========================
Figure                    Release 1.0 (run 14)       ECO 1 (this run)
========================  =========================  =========================
Setup WNS, func, slow     +0.387926 ns               +0.387926 ns
Hold WNS, func, fast      +0.057594 ns               +0.057594 ns
Power on the workload     58.8393 mW                 58.8393 mW
Wire length               3,042,336.8 um             3,042,337.1 um
========================  =========================  =========================

The antenna probe on the ECO's GDS (10.6 minutes on 8 threads):

::

    antenna probe: 0 markers on 0 gate shapes, 0 pins, 0 nets: PASS

The views of 1.1 were built from the ECO's database and every one of the 1,316 boundary arcs lay
within 67.6 ps at slow, 53.6 ps at typical and 40.2 ps at fast, as with 1.0.

6 Not Checked
=============

The run's notes stand as in release 1.0: DRC without density and without the kit's extra rules
in the release run, the SRAMs as black boxes, equivalence in functional mode with 25 compare
points on random cycles. The after-figures of the table in section 3 come from the flow's check
plus the SRAMs' own ratio, not from the deck, which reports markers only. The jumpers'
Metal5 pieces run across the preferred direction of Metal5 for 1.2 um; the kit's deck and the
router's checker accept them, and no rule of the deck concerns direction.
