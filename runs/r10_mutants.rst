..  ---------------------------------------------------------------------------
..  r10_mutants.rst
..  Proofs for the mutants judged unobservable in runs 04 and 08
..  ---------------------------------------------------------------------------

=====================================
Run 10: Proofs of Equivalent Mutants
=====================================

Runs 04 and 08 left four survivors that were judged unobservable by reasoning alone. With
``CANDIDATES`` = 9 the mutation check on the block
(``signoff run signoff/selenga_cfe.toml --only design,bench,mutants``, 134 s) still lists three
of them, and the pair check (``signoff run signoff/selenga_cfe_pair.toml --only
design,bench,mutants -j 3``, 396 s) lists the fourth:

::

    survivor 10 (all): rtl/cfe_sram_2p_512x32.sv:61: u_neighbor.read_issued stuck at 1
    survivor 15 (all): rtl/cfe_vote.sv:182: u_vote.entry_in_order stuck at 1 in
                       'candidate_last_gate & entry_in_order', in the logic of u_vote.record_newest
    survivor 107 (control): rtl/cfe_config_cdc.sv:221: u_config_cdc.status_release stuck at 1 in
                       'status_request_seen && status_release', in the logic of u_config_cdc.status_capture
    survivor 7 (all, pair): rtl/cfe_sram_2p_512x32.sv:61: u_west.u_neighbor.read_issued stuck at 1

No legal stream was found that exposes any of them, so each got a proof instead of a test. Each
proof in ``tests/formal`` applies the mutant to a copy of the RTL as a patch, renames the copied
module and compares it with the unchanged module in a miter that asserts every output equal in
every cycle. The input rules are assumptions that name their section of the specification.
``make formal`` runs the proofs and ``make formal-selftest`` runs each one again without its input
rule, where it must find a counterexample. An undecided proof, a time-out or an error fails both
targets.

1 Neighbor Read Flag
====================

The wrapper registers the macro output after a read and holds it otherwise. The mutant loads it
in every cycle. The macro model holds ``A_DOUT`` between reads, so the loaded word is the one
already held. The proof gives both wrappers one macro whose read returns any word and whose
output changes only on a read, and compares ``read_data`` from the cycle after the first read.
Before it both registers hold power-up content of no memory word, which section 5.4 keeps from
every output. The proof covers the module, so it answers the block survivor and the pair survivor
alike. The selftest lets the macro output change without a read.

2 In-Order Flag of the Line Record
==================================

The mutant records a line as complete at its last gate without the in-order test. Sections 3.2,
3.3, 7 and 8.2 give the vote one result per gate of a final firing, gate 0 first and in pipeline
order, with the generation fixed inside a firing. Under that rule every result is in order, so
the test is always true. The miter has two votes with free candidate, configuration and neighbor
data. It asserts the outputs equal, and for one-step induction also every register pair and the
run registers against an observer of the open firing. Without the rule, the outputs differ at
step 6.

3 Status Release
================

The mutant captures the status word in every ``hclk`` cycle of a request instead of the first
one. The word is stable while the request is seen, except after a core reset, which drops the
request while the ``hclk`` side still sees it. The harness runs the CDC with both reset
synchronizers as the top connects them, on a global step of 2.5 ns. ``clk_cf`` has a period of
10 ns, and every ``hclk`` half period lasts 7.5 to 12.5 ns, so that the phase drifts freely. The
resets follow sections 9.2 and 9.3 (``rst_cf_n`` low for at least 4 ``clk_cf`` periods,
``hresetn`` for at least 4 ``hclk`` periods and released in step with ``hclk``, both low together
at power-up). With a shorter core reset the selftest finds a difference at step 74 (185 ns).

4 Results
=========

The proofs were run with ``make -f tests/formal/Makefile formal`` (6 min 4 s in all) and the
selftests with ``make formal-selftest`` (47 s), each with ``FORMAL_BUILD`` set to a private build
folder.

=======================  ==============  ==================  =============  =================
Mutant                   Engine          Proof               Selftest       Selftest result
=======================  ==============  ==================  =============  =================
read_issued stuck at 1   smtbmc z3       PASS, under 1 s     under 1 s      FAIL, step 3
entry_in_order at 1      smtbmc yices    PASS, 284 s         26 s           FAIL, step 6
status_release at 1      abc pdr         PASS, 78 s          21 s           FAIL, step 74
=======================  ==============  ==================  =============  =================

The proof log lines read:

::

    [neighbor_read_proof] summary: successful proof by k-induction.
    [neighbor_read_proof] DONE (PASS, rc=0)
    [vote_in_order_proof] summary: successful proof by k-induction.
    [vote_in_order_proof] DONE (PASS, rc=0)
    [status_release_proof] summary: engine_0 (abc pdr) returned PASS
    [status_release_proof] DONE (PASS, rc=0)

No proof covers a 64-bit sum. The vote's widest adder has 14 bits, so Yices is used there. The
same proof with z3 passed its base case but timed out at 900 s in induction, and ``abc pdr`` on
the miter without the register equalities did not finish in 10 minutes.

The mutation check itself is unchanged by the proofs. Before and after, the four mutants are:

=====================  ==========================  ==============================
Survivor               Before                      After
=====================  ==========================  ==============================
Block 10, pair 7       unobservable by reasoning   proved equivalent (section 1)
Block 15               unobservable by reasoning   proved equivalent (section 2)
Block 107              unobservable by reasoning   proved equivalent (section 3)
=====================  ==========================  ==============================

The block's check still fails at 23 of 30 over all modules (the bar is 26) and passes at 19 of 20
in control logic. At ``CANDIDATES`` = 9 it lists five more survivors in the comparators and the
select of ``cfe_vote`` (draws 17, 27, 30, 31 and 32, at lines 89, 90, 99 and 592), which are not
covered here. The pair passes at 28 of 30 and 20 of 20, with a second survivor at line 89 of
``cfe_vote`` (draw 16). No cover run checks the assumptions for vacuity. Each assumption
constrains only inputs that can always hold their value, or states that the harness keeps by
construction.

5 New Survivors at 9 Candidates
===============================

The vote stimulus was made when the block had 7 candidates, so ``vote_edges`` runs at ratio 3:4
and lanes 7 and 8 stay disabled in it. Its background velocity of -2112 with a tolerance of 800
gives one interval [-2912, -1312], which never wraps and has bit 3 of its high bound clear. Four
of the five block survivors sit in lanes 7 and 8 at the high end of a stored neighbor interval,
and one in bit 3 of the interval of the decided velocity:

=====  ===============================================  ===============================================
Draw   Place                                            Needed to show it
=====  ===============================================  ===============================================
17     ``no_less`` of lane 1, bit 4 of its score        lane 1 wins with score bit 4 clear
27     lane 8, far line at gate g, high bound bit 3     lane 8 exactly at u + tolerance
30     lane 7, near line at gate g, high bound bit 3    lane 7 exactly at u + tolerance
31     bit 3 of the decided interval (loop neighbors)   lane at u + tolerance, high bound bit 3 set
32     lane 7, far line at gate g + 1, high bit 6       lane 7 at u + tolerance, high bound bit 6 clear
=====  ===============================================  ===============================================

The pair survivor (draw 16, line 89 in ``u_east``) drops the low bound's bit 12 from the
comparison for lane 8. It shows only when that bit is set in the low bound and clear in the
velocity, which lies far outside the interval.

The generator now writes two more cases at ratio 4:5, with the probe places of ``vote_edges``.
``vote_lanes`` has the background velocity -4096 that lane 8 fits exactly, tolerance 392 and
weight 100, so the interval is [3704, -3704] and its high bound (4488) has bit 3 set and bit 6
clear. Its edge probes put lane 7 or 8 at the tolerance or the tolerance + 1 above and below, and
its tie probes pair lane 7 or 8 with another lane. ``vote_wrap`` has the background velocity 0
that lane 0 fits exactly, tolerance 600 and weight 127, so the interval wraps (low 7592, high
600). It has edge probes of lane 0 at both ends and probes of lanes 7 and 8 near 4095 and -4095,
where one neighbor more or less moves the decision. Both play in the ``ratios`` run after
``vote_edges``, and in the pair's ``cases`` run on both sides, each side once with each case.

The block check was run with ``signoff run signoff/selenga_cfe.toml --only design,bench,mutants
-j 4`` (172 s for the mutants) and the pair check with ``signoff run
signoff/selenga_cfe_pair.toml --only design,bench,mutants -j 4`` (248 s). The table gives the
counts before and after.

=====================  ==================  ==================
Check                  Before              After
=====================  ==================  ==================
Block, all             23 of 30 (76.7%)    27 of 30 (90.0%)
Block, control         19 of 20 (95%)      19 of 20 (95%)
Pair, all              28 of 30 (93.3%)    29 of 30 (96.7%)
Pair, control          20 of 20 (100%)     20 of 20 (100%)
=====================  ==================  ==================

The mutants are now caught as follows:

::

    27,all,caught,test=ratios,"rtl/cfe_vote.sv:90: '~(bound.high[i] ^ velocity[i])' inverted ..."
    30,all,caught,test=ratios,"rtl/cfe_vote.sv:90: 'bound.high[i] ^ velocity[i]' inverted, ..."
    31,all,caught,test=ratios,"rtl/cfe_vote.sv:592: u_vote.select_bound[3] stuck at 0 ..."
    32,all,caught,test=ratios,"rtl/cfe_vote.sv:90: u_vote.neighbor_bound[141] stuck at 1 ..."
    16,all,caught,test=cases,"rtl/cfe_vote.sv:89: '~(velocity[i] ^ bound.low[i])' stuck at 1, ..."

All four block mutants fail on ``vote_lanes`` (for example draw 31 at result 4, a loop-neighbor
edge probe on line 0), and draw 16 fails on the east side with ``vote_wrap`` at result 246, a
lane 8 probe at velocity 4095.

Draw 17 survived these two cases. It was first read as the tie of lanes 7 and 8, where one lane
always has the error 1023, because their wrap
offsets are 16384 apart. When every neighbor has the same velocity, that lane can only tie at
its own score with no disagreement, so the tied score is 1023, which has bit 4 set. A tie with
bit 4 clear needs neighbors of two velocities, so that the capped lane disagrees with exactly
one of them (with weight 100 the tie is then at 1123). Split probes of that kind were added, and
the mutant still survived, which led to the reading below.

Bit 88 of ``select_score`` belongs to lane 1, not lane 7, because the flattened array holds
lane 0 in its top bits (the synthesized netlist has seven inverters on it, one for each of
lanes 2 to 8). The mutant drops ``~right[4]`` where lane 1 is the lower lane, so it shows only
when lane 1 wins with bit 4 of its score clear and the other lane scores in the upper half of
the same 32-wide block, for example 1007 against 1023. Lane 1 fits best only where D is near
16384, which leaves a narrow range of a1 + a2, so the lane that agrees with every neighbor
depends on the background velocity. ``vote_lanes`` now has one probe each for lanes 7 and 8
(lane 1 at 1007, 16 below), and five new cases ``vote_lane2`` to ``vote_lane6`` have the
background that lane 2 to 6 fits exactly and three such probes each. They play in the
``ratios`` run after ``vote_wrap``. ``vote_lanes`` also has four split probes on line 7, whose
gate g - 2 is an exact fit to velocity -3796, so that lanes 7 and 8 score lowest at 1123 with
bit 4 clear. The block check (``--only design,bench,mutants -j 4``, 160 s for the mutants) now
catches draw 17 and gives 28 of 33 for all and 19 of 24 for control:

::

    17,all,caught,test=ratios,"rtl/cfe_vote.sv:99: u_vote.select_score[88] stuck at 1 in '~right[i]', ..."
