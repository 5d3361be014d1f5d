..  ---------------------------------------------------------------------------
..  runs.rst
..  Table of the implementation runs of selenga_cfe
..  ---------------------------------------------------------------------------

===============================
Selenga-CFE Implementation Runs
===============================

Every run below was made from committed files with ``make -C flow`` at 8 threads, at the slow
corner unless stated. WNS and TNS are for clk_cf setup, hold is the worst clk_cf hold slack at
the fast corner, area is the standard-cell area. A run that decided something has a record beside
this table. From run 06 on, the slacks are the sign-off command's (extracted, every mode and
corner), and run 07 is ``make signoff`` from a clean checkout, which covers both levels. Run 09
repeats run 07 at the final commit. Run 08
is the pair's own sign-off, whose slacks are timed with the block models, hold at its worst corner.
Run 11 is the closure at ``CANDIDATES`` = 9 in the working tree, whose sign-off run also wrote
``runs/signoff.csv``. Run 12 is ``make signoff`` from a clean checkout at 9, with the antenna
probe on its GDS. Run 13 is ``make signoff`` from a clean checkout of release 1.0 (commit
84a4acf), and run 14 its sign-off run with the release bars. Run 15 is ECO 1 in the working tree,
with its sign-off run and the antenna probe. Run 16 is ``make signoff`` from a clean checkout of
release 1.1 (commit bf92de5), and run 17 the ECO's sign-off run with the release bars. Runs 18
to 26 are release 1.2: run 18 breaks the clock power of 1.1 down by class, runs 19 and 20 are the
flow of 1.2 in the working tree, runs 21, 22 and 24 are ``make signoff`` from clean checkouts of
its candidates, runs 23 and 25 take copies of earlier builds forward with changed stages, and
run 26 is ``make signoff`` from a clean checkout of release 1.2 (commit 4513916) with its release
run. Their WNS and hold are the sign-off's where a sign-off run was made, and the flow's own
figures otherwise. Runs 27 and 31 record the pairs of 1.1 and 1.2 under names of their own. Runs
28 to 35 build the compact derivative in the working tree (runs 28 to 34 stop in global routing,
with the estimate's setup or overflow), run 35 is routed and has its sign-off with ``--record``,
and run 36 rebuilds release 1.2 with the stage scripts of the derivative. Runs 37 and 38 stitch
the derivative's chains in the order of 1.2 (after and before placement) and stop on the clock;
run 39 is the sign-off of the pair of two derivatives of run 35 with ``--record``, run 40
rebuilds the derivative with its own chain order and the scripts of runs 37 and 38, and runs 41
and 42 try a tree split at the SRAM rows with the chain order of 1.2 (stopped in routing), and
run 43 rebuilds release 1.2 from its synthesized netlist with the scripts of runs 37 to 42.
``selenga_cfe_compact.png`` shows the derivative of run 35. Runs 44 to 48 are release 1.4: run
44 rebuilds release 1.2 on a new machine, run 45 is the first layout of the repaired RTL, run 46
its layout with the ``bm_in`` hold repair and its sign-off and pair sign-off with ``--record``,
run 47 is ``make signoff`` from a clean checkout, and run 48 the sign-off of run 46's build with
the release bars. ``selenga_cfe_fix1.png`` shows release 1.4 (run 46).

The layout pictures are written by ``flow/layout_image.py`` from the final GDS of each level
(``selenga_cfe_small.png`` at 360 pixels wide for the README). ``selenga_cfe_power1.png``,
``selenga_cfe_small.png`` and ``selenga_cfe_pair.png`` show release 1.2 and the pair on its
views (run 26); ``selenga_cfe_routed.png`` shows release 1.0.

===  ==========  =========  ==========  ==========  ==========  ========  ==========  =========  ======================
Run  CANDIDATES  Stage      WNS (ns)    TNS (ns)    Hold (ns)   Overflow  DRC         Area mm2   Record
===  ==========  =========  ==========  ==========  ==========  ========  ==========  =========  ======================
01   8, 9, 12    synthesis  n/a         n/a         n/a         n/a       n/a         0.61-0.71  r01_size
02   12          placement  +0.55       0           ideal       n/a       n/a         0.71       r02_place_c12
03   8           route      +0.42       0           +0.02       0         0           0.717      r03_route_c8
04   8           bench      n/a         n/a         n/a         n/a       n/a         n/a        r04_mutants
05   8           sign-off   see record  see record  see record  0         see record  0.717      r05_signoff
06   8           sign-off   +0.401      0           +0.058      0         0           0.761      r06_clean_flow
07   8           sign-off   +0.376      0           +0.033      0         0           0.761      r07_make_signoff
08   8           pair       +1.317      0           -1.625      0         0           0.0073     r08_pair_signoff
09   8           sign-off   +0.376      0           +0.033      0         0           0.761      r09_make_signoff_final
10   9           bench      n/a         n/a         n/a         n/a       n/a         n/a        r10_mutants
11   9           sign-off   +0.388      0           +0.058      0         0           0.788      r11_closure_c9
12   9           sign-off   +0.388      0           +0.058      0         0           0.788      r12_make_signoff_c9
13   9           sign-off   +0.388      0           +0.058      0         0           0.788      r13_make_signoff_release
14   9           release    +0.388      0           +0.058      0         0           0.788      r14_release
15   9           ECO 1      +0.388      0           +0.058      0         0           0.788      r15_eco1
16   9           sign-off   +0.388      0           +0.058      0         0           0.788      r16_make_signoff_1_1
17   9           release    +0.388      0           +0.058      0         0           0.788      r17_release_1_1
18   9           power      n/a         n/a         n/a         n/a       n/a         0.788      r18_clock_power_1_1
19   9           1.2 flow   +0.180      0           +0.05       0         see record  0.757      r19_power1_first_runs
20   9           1.2 flow   +0.402      0           +0.043      0         0           0.755      r20_power1_closure
21   9           sign-off   +0.487      0           +0.003      0         0           0.759      r21_make_signoff_1_2a
22   9           flow       +0.260      0           +0.030      0         0           n/a        r22_make_signoff_1_2b
23   9           flow       +0.320      0           +0.090      0         0           0.762      r23_power1_sram_slew
24   9           sign-off   +0.572      0           +0.111      0         0           0.761      r24_make_signoff_1_2c
25   9           sign-off   +0.568      0           +0.110      0         0           0.758      r25_power1_fit_record
26   9           release    +0.568      0           +0.110      0         0           0.758      r26_make_signoff_1_2
27   9           pair       +1.010      0           -1.833      0         0           0.0073     r27_pair_records
28   9           global rt  n/a         n/a         n/a         1,541     n/a         0.708      r28_compact_global_route
29   9           global rt  n/a         n/a         n/a         138       n/a         0.716      r28_compact_global_route
30   9           global rt  n/a         n/a         n/a         0         n/a         n/a        r28_compact_global_route
31   9           pair       +1.221      0           -1.284      0         0           0.0073     r27_pair_records
32   9           global rt  -1.020      -11.000     -0.800      0         n/a         0.729      r28_compact_global_route
33   9           global rt  n/a         n/a         n/a         n/a       n/a         n/a        r33_compact_route
34   9           global rt  -0.043      n/a         n/a         99        n/a         n/a        r33_compact_route
35   9           sign-off   +0.636      0           +0.106      0         0           0.738      r33_compact_route
36   9           1.2 flow   +0.220      0           +0.100      0         0           0.758      r33_compact_route
37   9           routed     -0.150      -0.570      -0.080      0         0           0.746      r37_compact_chains
38   9           routed     -0.080      -0.080      -0.010      0         0           0.752      r37_compact_chains
39   9           pair       +1.476      0           -1.368      0         0           0.0073     r37_compact_chains
40   9           flow       +0.440      0           +0.100      0         0           0.738      r37_compact_chains
41   9           routed     -1.010      -9.860      -0.030      0         0           0.735      r37_compact_chains
42   9           global rt  n/a         n/a         n/a         93        n/a         n/a        r37_compact_chains
43   9           1.2 flow   +0.220      0           +0.100      0         0           0.758      r37_compact_chains
44   9           1.2 flow   +0.220      0           +0.100      0         0           0.758      r44_rtl_repair
45   9           1.4 flow   +0.010      0           +0.030      0         0           0.763      r44_rtl_repair
46   9           sign-off   +0.290      0           +0.054      0         0           0.763      r44_rtl_repair
47   9           sign-off   +0.290      0           +0.054      0         0           0.763      r44_rtl_repair
48   9           release    +0.290      0           +0.054      0         0           0.763      r44_rtl_repair
===  ==========  =========  ==========  ==========  ==========  ========  ==========  =========  ======================

