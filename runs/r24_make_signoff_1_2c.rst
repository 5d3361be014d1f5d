..  ---------------------------------------------------------------------------
..  r24_make_signoff_1_2c.rst
..  make signoff with the delay cells moved to their SRAM inputs
..  ---------------------------------------------------------------------------

=================================================================
Run 24: make signoff with the Delay Cells at their SRAM Inputs
=================================================================

Run 24 is ``make signoff`` from a clean clone of commit d5eab31 (run 23's answer: each delay
cell whose only load is an SRAM input is moved beside it before the global-route design
repair), started at 08:42 and ended at 09:59 (77 min). The same flow, taken forward from the
clock tree database of run 22 in a copy of its build, gave the same final database (43,414
cells, the same clock figures), so the stages of 1.2 repeat exactly at their thread counts.

Flow
====

The global-route stage moved 141 delay cells to their SRAM inputs. At slow, no SRAM input read
over 0.40 ns in the flow's routed extraction, against ten in run 23. The balance stage added
110 padding buffers, changed 184 cells and rerouted 299 nets with no router marker.

=========  ======  ==============  ==============  =========
Clock      Corner  Insertion (ns)  Earliest (ns)   Skew (ns)
=========  ======  ==============  ==============  =========
clk_cf     slow    2.137           1.619           0.518
clk_cf     typ     1.417           1.019           0.398
clk_cf     fast    0.980           0.674           0.305
hclk       slow    0.935           0.794           0.141
hclk       typ     0.582           0.493           0.089
hclk       fast    0.372           0.314           0.058
=========  ======  ==============  ==============  =========

Steps
=====

::

    ties             pass          208
    power1           pass         2751
    block            pass         1977
    eco1             pass           84
    power_sources    pass            2
    floorplan        pass            8
    floorplan_self   pass           50
    scan_shift       pass          154   9 chains, 0 misses
    xcheck           pass           22
    formal           pass          414
    clock_slew       fail          116   14 of 5743 sinks over 150 ps at typical, worst 155.7 ps
    vote_loop        pass           42   first cycle +0.433 ns (routed)
    power1_signoff   fail         1672   clocks, electrical, record
    views            pass          392   every arc within 0.100 ns
    liberty_self     pass          100
    power1_antenna   pass          706   0 markers
    antenna_release  pass          718
    pair             pass           38
    pair_self        pass          250
    flat_timing      pass          232   setup +0.211 ns slow, hold +0.099 ns fast
    pair_antenna     pass          972   0 markers
    pair_signoff     not run             after power1_signoff

Sign-off of selenga_cfe_power1: 28 checks passed, with setup +0.572 ns (func, slow), hold
+0.111 ns (fast), clock power 7.607 mW and power 53.644 mW. Three failed:

::

    FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst wire12443/X 306 fF
                       (at most 300)
    FAIL  clocks       slew/func/typ_1p20V_25C: 150.19 ps (at most 150),
                       bm_out_data[108]$_DFFE_PN0P_/CLK; 7 of 5731 pins over
    FAIL  record       wire_length_um: 2.9808e+06, recorded as 2.9202e+06 (within 5.84e+04)

Causes
======

- Clock slew: the gate copy ``_71034__15`` drives seven east port registers. Its group was
  bounded at 27 fF with the gate at the group's centre, but detailed placement moved the gate
  49 um west, out of the crowded edge; from its legalized place its load is 31.6 fF by the same
  estimate, and the flow's extraction read 155.7 ps at typical (sign-off 150.19 ps). Across the
  block, 97 gate copies and leaf buffers estimate over 28.4 fF (5% over the bound) from their
  legalized places, 17 of them over 31 fF.
- Capacitance: ``wire12443`` is a unit-drive buffer that the global-route design repair put on
  a 0.51 mm wire; the global-route estimate passed it at a 30% margin, and the routed net
  reads 306 fF in sign-off (303.5 fF in the flow). A design repair in the routed stage found it
  but changed nothing, since that session reads the nets it would change from wire load models
  (EST-0027; tried on a copy of this build).
- Record: the figures of record came from run 20; the wire length of this layout is 2.07% longer.

Answers
=======

- Commit c4b1fc6 adds the stage ``6_7_gate_fit`` (``flow/power1/gate_fit.py``): each clock
  driver whose load, estimated from its legalized place, exceeds its bound by more than 5% has
  its registers halved along the longer side of their box, the second half on a copy of the
  driver, and is legalized again. On the placed database of this run it split 97 drivers in
  the first round and 2 in the second.
- Commit 2b074a2 swaps, in the routed stage, each driver of a pin within 10% of a slew or
  capacitance limit on the extracted parasitics for the next drive strength of its family.
  On the routed database of this run it upsized ``wire12443`` (303.5 fF of 300) and
  ``wire12342`` (273.3 fF of 300) from ``sg13g2_buf_1`` to ``sg13g2_buf_2``.
- The figures of record are written again by ``signoff --record`` on the build of the next
  flow.
