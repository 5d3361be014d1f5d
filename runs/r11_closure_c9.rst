..  ---------------------------------------------------------------------------
..  r11_closure_c9.rst
..  Block flow at 9 candidates: vote loop, repair fixes, closure
..  ---------------------------------------------------------------------------

===================================================
Run 11: Block Flow at 9 Candidates and Its Closure
===================================================

The flow was run from synthesis in the working tree with ``CANDIDATES`` = 9, the fixed outline
of the first freeze and 8 threads, and then again from the stage that each fix changed. All
figures below are the flow's own reports (``run_*.txt``, ``clock_*.txt``), extracted with the
corner factors of ``flow/common.tcl``, at the slow corner for setup and the fast corner for hold.

Synthesis gave 41,800 cells, 8,708 of them buffers, and 33,084 logic cells (31,969 at 8 in run
01). After scan replacement the standard cells take 627,251 um2 with 5,731 flip-flops, so the
fixed core is at 52.36% utilization at floorplan. The macro origins are those of the first
freeze.

Vote loop
=========

The two-cycle loop now takes a 9-way minimum. ``make -C flow vote-loop`` times it after
placement at the slow corner, ideal clocks, and it is met with room in both cycles:

::

    cycle first   slow setup slack   0.519 ns
    cycle second  slow setup slack   1.441 ns
    cycle minimum slow setup slack   1.927 ns

The first cycle, from ``u_vote.loop_bound2[14]`` to ``u_vote.select_score[107]``, holds the
interval compare of gates g - 2 and g - 3 and the lane score sums. The second runs from the
select stage to the decided intervals, and through the minimum alone it has 1.9 ns left. No
RTL change was needed.

Repair with the scan controls free
==================================

The first pass reached routing with the first loop cycle at +0.17 ns on placement estimates and
-0.050 ns on extraction (``u_vote.select_score[107]``, one failing endpoint). The repair log of
the tree stage showed why the margin had not been spent on it:

::

    [INFO RSZ-0094] Found 1249 endpoints with setup violations.
           0* |  ...  |   -1.066 |  ...  | status_dropped_lines\[7\]$_DFFE_PN0P_/SCE

The flow times the scan controls as free inputs, so that the scan enable is buffered and the
shift paths get hold repair. For setup this puts half the period on every scan enable pin, and
the repair spent itself there. Setup is now repaired with ``scan_en`` and ``scan_mode`` held low,
as in functional mode, and hold still with them free. After the tree the setup repair uses a
margin of 0.4 ns, above the 0.22 ns by which the estimates read the loop path better than
extraction.

The next pass met setup at +0.180 ns, but hold at fast fell to +0.010 ns on short scan links
(``candidate_velocity[5]/Q`` to ``candidate_velocity[65]/SCD``), 40 ps less than the estimates
gave. Hold is now repaired to 0.1 ns on the global routes. Two other fixes were tried and left
out, because they broke the clock limits:

====================================  =========  =========  ===========  ===========
Pass                                  Setup ns   Hold ns    Insertion    Skew
====================================  =========  =========  ===========  ===========
First, scan controls free             -0.050     +0.030     2.391        0.589
Setup held low, 0.4 ns margin         +0.180     +0.010     2.474        0.450
Hold to 0.1 ns after tree and at GRT  +0.040     +0.050     2.495        0.665
Subtrees padded again at GRT          -0.320     -0.110     2.773        0.772
Hold to 0.1 ns at GRT only (kept)     +0.110     +0.050     2.511        0.482
====================================  =========  =========  ===========  ===========

The skew moves by up to 0.2 ns between passes whose clock trees are the same, because the
padding of early subtrees is decided on placement estimates and the routed clock wires differ
from them. Padding again on the global routes did not help, since the new padding nets had no
routes when the next level was timed. A padding step that reads extracted clock arrivals is left
as later work, and the kept pass has 0.118 ns of skew margin.

Kept pass
=========

::

    stage                    final
    cells                    45218
    clock    corner check     wns_ns      tns_ns  failing
    clk_cf   slow   setup      0.110       0.000        0
    clk_cf   fast   hold       0.050       0.000        0
    hclk     slow   setup      5.960       0.000        0
    hclk     fast   hold       0.110       0.000        0

    clock    corner  sinks   insertion_ns  earliest_ns   skew_ns
    clk_cf   slow     5558          2.511        2.029     0.482
    clk_cf   typ      5558          1.643        1.295     0.348
    clk_cf   fast     5558          1.109        0.860     0.249

The SRAM inputs keep hold on all 332 timed pins, at worst +0.30 ns slow and +0.10 ns fast. The
scan chains are 692, 693, 693, 693, 692, 693, 693 and 685 flip-flops long on clk_cf and 197 on
hclk. Router violations, antenna violations, slew and capacitance are all zero.

Sign-off of the kept pass
=========================

``signoff run signoff/selenga_cfe.toml -j 7 --record`` on this build (1,301 s for its longest
check, DRC) ended in SIGNOFF PASS with 29 checks passed and wrote ``runs/signoff.csv``. Its
extraction reads setup better than the flow's, which scales the nominal rules by 1.11 at slow:

::

    figures: synth_cells=41794 die_area_um2=3.8754e+06 cell_area_um2=7.8779e+05
             wire_length_um=3.0423e+06 power_mw=58.839 setup_slack_ns=0.38793
             hold_slack_ns=0.057594 timed_endpoints=33004
    SIGNOFF PASS selenga_cfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants were caught at 93.3% over all modules and 95% in control logic, with the three proved
mutants of run 10 as the only survivors, and coverage was 99.8% of lines and 99.75% of branches.
``make views`` on the same build held every Liberty arc within 67.6 ps at slow, 53.6 ps at
typical and 40.2 ps at fast. Flat timing of the pair on these views met every endpoint, at worst
+0.114 ns setup at slow and +0.052 ns hold at fast, so the block keeps its hold margin when timed
flat.
