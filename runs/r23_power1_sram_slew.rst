..  ---------------------------------------------------------------------------
..  r23_power1_sram_slew.rst
..  Slew at the SRAM data inputs: design repair after hold repair
..  ---------------------------------------------------------------------------

===============================================================
Run 23: Slew at the SRAM Data Inputs after Hold Repair
===============================================================

Run 22 failed the electrical check of the release run at one SRAM data input,
``u_state3.u_macro/B_DIN[1]`` (0.5991 ns against 0.5952 ns at slow), driven by a delay cell that
the global-route stage's hold repair inserted after that stage's design repair. Run 23 tried the
answer named in run 22 without a full rebuild: a copy of the build of run 22 (commit 889c506,
whose flow of 1.2 equals that of a4d8a48) was taken forward from its clock tree database
(``7_2_cts.odb``) with the changed stage scripts, at the same thread counts.

Commit 8e3401d: design repair after hold repair
===============================================

Design repair (slew margin 30%, capacitance margin 30%, wires up to 600 um) was added after the
hold repair of the global-route stage and after that of the routed balance stage.

- Global route: the hold repair inserted 246 delay cells; the design repair after it found 18
  slew, 3 capacitance and 109 wire-length violations and inserted 129 buffers on 130 nets.
  Setup at slow read -0.520 ns (27 endpoints) against -0.680 ns in run 22, hold at fast
  +0.010 ns against -0.070 ns; no overflow.
- Routed balance stage: after 149 padding buffers and a hold repair of 49 delay cells, the design
  repair stopped with RSZ-3006 (``Load pin 'wire13140/A' is dont_touch``): the drivers of the
  antenna-diode nets are held through the repairs there, and the nets that the hold repair made
  have no parasitics in that session (EST-0027). Commit 207cdd5 removed the design repair from
  the routed stage again and kept the one at global route.

A ``make signoff`` of 8e3401d from a clean clone was stopped during the block flow, before it
reached the routed stage of 1.2, when this failure was seen.

Commit 207cdd5: design repair at global route only
==================================================

Routed and balanced with no router marker (149 padding buffers, 201 changed cells, 304 nets
rerouted in the balance stage). The flow's final report (``run_final.txt``):

=========  ======  ==============  ==============  =========
Clock      Corner  Insertion (ns)  Earliest (ns)   Skew (ns)
=========  ======  ==============  ==============  =========
clk_cf     slow    2.159           1.654           0.506
clk_cf     typ     1.428           1.038           0.390
clk_cf     fast    0.986           0.688           0.299
hclk       slow    0.933           0.794           0.139
hclk       typ     0.581           0.492           0.089
hclk       fast    0.371           0.313           0.058
=========  ======  ==============  ==============  =========

Setup +0.320 ns at slow and hold +0.090 ns at fast (flow extraction), 43,473 cells, 55.9%
utilization, and one pin over its slew limit, as in run 22.

The release run (``signoff run signoff/selenga_cfe_power1.toml --release -j 6``, beside the
locked limits) passed lock, design, size, structure, bench, crossings, equiv, placement,
parasitics, corners, slack, grid, antenna and coverage, and failed electrical again:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_state2.u_macro/B_DIN[22] 0.6098 ns
         (at most 0.5952)

It was stopped there. The flow's own report read the same pin at 0.61 ns. The driver,
``hold13889`` (``sg13g2_dlygate4sd3_1``), stood 0.22 mm from the pin: design repair at global
route had passed its net, so the global-route estimate of that net lies well under the routed
slew. At slow, ten SRAM inputs read 0.40 ns or more in the flow's extraction, nine of them
driven by delay cells of the global-route hold repair 0.2 to 0.5 mm from the SRAM.

Answer (commit d5eab31)
=======================

Every delay cell of the unit-drive family is weak, and the hold repair places it near the old
driver. The global-route stage now moves each delay cell whose only load is an SRAM input to the
first row outside that SRAM's halo, level with the pin, before its design repair: the delay cell
then drives about the halo's 40 um, and the long wire is driven by the ordinary cell ahead of it,
which the design repair sizes or buffers. On the global-route database of this run, 123 delay
cells were moved, and legalization displaced cells by at most 22.5 um with a clean placement
check (a scratch session; the flow runs it in run 24).
