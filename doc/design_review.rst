..  ---------------------------------------------------------------------------
..  design_review.rst
..  Faults found in the plan and their fixes
..  ---------------------------------------------------------------------------

=======================
Selenga-CFE Plan Review
=======================

1 Findings
==========

The plan was reviewed before design work, from the hand-off sheet and the plan alone, by working
concrete cases through it. The table lists every fault that a failing case showed, with the fix
now in the Selenga-CFE Specification and the testbench run (``+test=NAME``) or flow run that
covers it.

=====  ========  ======================================  ================================  ======================
Case   Severity  Failing case                            Fix                               Covered by
=====  ========  ======================================  ================================  ======================
R1     Serious   An apply changed about 26 results of    Pending set becomes active at     apply
                 the previous group still in the         the first sample of the next
                 pipeline (L = 2, G = 16, groups back    group; a generation bit selects
                 to back).                               one of two banks in every unit.
R2     Serious   A write of G or L, or ``hresetn``,      Apply checks the set and copies   apply_race
                 during the capture mixed old and new    it into a holding register that
                 fields (L = 16 with G = 512).           AHB cannot write.
R3     Serious   A release synchronizer on ``hresetn``   ``hresetn`` is used directly and  first_cycle
                 completed a write while the slave was   timed as an AHB input.
                 still in reset.
R4     Serious   After ``rst_cf_n`` in mid-line, the     Tagged neighbor fields and a      reset_core
                 next line voted against words of        record of complete lines since
                 older lines or random memory.           the core reset.
R5     Serious   ``rst_cf_n`` alone returned the core    The core requests the holding     reset_core
                 to its defaults while AHB read back     register when its reset ends.
                 the applied set.
R6     Serious   The 52% outline left 9 um for the       Channel and margins derived from  check_floorplan.py
                 macro rows (1,771 of 1,780 um).         the frozen width, with minimum    (CI)
                                                         halo, margin and channel.
R7     Minor     A lag sum that saturated early could    A saturated component holds its   flush_saturate
                 return inside its range by the final    rail to the end of the ensemble.
                 firing.
R8     Minor     Apply and status stalled while an       Status has its own handshake,     flush_saturate
                 ensemble stayed open.                   and FLUSH closes open ensembles.
R9     Minor     ``res_ready`` into one register could   A skid stage, ``res_ready`` only  backpressure
                 not give one result per cycle.          on the output enables.
R10    Minor     One dropped result shifted every later  Results are dropped by line, and  overflow
                 result.                                 the first gate is flagged.
R11    Minor     SRAM input hold was understated (1.00   Early SRAM clocks and delay       hold report to every
                 to 1.09 ns at slow).                    cells, with room at the pins.     SRAM input pin
R12    Minor     ``clk_cf`` insertion delay had little   A planned trunk up the central    insertion and skew
                 margin (2.4 to 2.6 ns of 2.7).          channel.                          script after the tree
R13    Minor     Hold between abutted instances was not  Flat timing of the pair at the    pair flat timing
                 budgeted (-0.03 ns at fast).            fast corner, delay cells at
                                                         stage 1 where needed.
R14    Minor     The IQ budget was 3.75 ns, not 4.2,     Figures corrected; every AHB      port checks in mode
                 and a same-cycle AHB ERROR left         output registered, ERROR after    func, ratios
                 1.4 ns.                                 one wait state.
=====  ========  ======================================  ================================  ======================

2 Second Review
===============

A second reading of the plan and the hand-off sheet gave the cases below. Each held for the plan
and was settled in the specification and the reference model before the RTL was written.

=====  ========  ======================================  ================================  ======================
Case   Severity  Failing case                            Fix                               Covered by
=====  ========  ======================================  ================================  ======================
S1     Serious   Ratios 2:3, 3:4 and 4:5 had one         m + n candidates when m or n is   ratios (4:5 at
                 candidate too few. At 4:5 a true x of   even, m + n - 1 when both are     x = -0.9 pi), model
                 -0.9 pi could only get a wrong          odd. The candidate list is one    tests
                 velocity, with no invalid flag.         prefix order for all ratios.
S2     Serious   The whole-line room test dropped a      Results are admitted one by one   limits (512 gates,
                 512-gate line with ``res_ready`` high   while there is room.              two lines back to
                 (511 places free, 512 asked).                                             back)
S3     Serious   A dropped line could not be seen in     A marker word, a below-threshold  overflow
                 the result stream, so later lines       word with velocity line + 1,
                 shifted by one.                         closes every gap.
S4     Serious   After a core reset in mid-firing the    The gate count restarts at every  reset_core
                 gate count never realigned, and early   change of line, parity or last;
                 samples used reset values.              samples wait for the reload; a
                                                         short firing invalidates its
                                                         ensemble.
S5     Serious   At power-up the core loaded a holding   The holding register is reset to  first_cycle
                 register that nothing had               the default set while both
                 initialized.                            resets are low.
S6     Serious   ``hresetn`` falling just before a copy  Staging registers and the apply   apply_race
                 edge could leave a mix of staged,       request are cleared
                 reset and old bits in the holding       synchronously from the second
                 register.                               edge after ``hresetn`` falls.
=====  ========  ======================================  ================================  ======================

3 Review of the First Full Pass
===============================

The signed-off block at ``CANDIDATES`` = 8 and the pair were read again against the hand-off sheet
and the plan. The cases below were found, and each was settled as shown. L1 changed the RTL after
the first freeze, which was then declared again (Selenga-CFE Specification, section 11.1).

=====  ========  ======================================  ================================  ======================
Case   Severity  Failing case                            Fix                               Covered by
=====  ========  ======================================  ================================  ======================
L1     Serious   With the corrected candidate counts of  ``CANDIDATES`` = 9, the smallest  ratios (4:5 applied,
                 S1, ``CANDIDATES`` = 8 supports 2:3     size that keeps 4:5. The outline  S1 case, 5:7 and 7:9
                 and 3:4 only, so a 4:5 apply gets       of the first freeze stays, and    ERROR), floorplan
                 ERROR, while the hand-off sheet lists   utilization at floorplan rises    check, block sign-off
                 4:5 as the lowest highest ratio.        to 52.36%.
L2     Minor     The pair's locked limits planned no     700 cells for the pair's own      pair sign-off, size
                 cell count, so its size check had no    netlist (port buffers, the
                 bar.                                    blocks being macros).
L3     Serious   A short final firing followed at once   The reference model follows the   short_final, played
                 by the next line reads neighbor words   RTL's order of neighbor read and  by limits; model
                 before they are written, which the      write (fewer than 8 gates, as     tests
                 model did not follow.                   the exact count showed).
L4     Minor     Three block mutants and one pair        A directed test or a completed    mutants, run record
                 mutant were called unobservable on      equivalence proof for each.       of the mutants
                 reasoning alone.
L5     Minor     Flat timing of the pair reported only   Flat timing also reports the      flat timing, slow and
                 port and link paths, while paths        worst setup and hold over every   fast, func and shift
                 inside a block lose 4 to 6 ps flat.     endpoint and fails on a negative
                                                         slack.
L6     Minor     No top-level target built the hand-off  ``make views`` builds the set     make views, the
                 views, which were made only inside      with its file-set and Liberty     file-set selftest,
                 make signoff, and no document told the  checks, and the integration       make signoff
                 chip team how to integrate the block.   notes serve the chip team.
=====  ========  ======================================  ================================  ======================

4 Review of Release 1.0
=======================

Release 1.0 was read again after its sign-off. The cases below were found and settled by ECO 1,
which is released as 1.1 (run record r15_eco1). V1 changes only the wiring of the routed block.
The RTL, constraints and flow stages of 1.0 are unchanged.

=====  ========  ======================================  ================================  ======================
Case   Severity  Failing case                            Fix                               Covered by
=====  ========  ======================================  ================================  ======================
V1     Serious   The kit's antenna deck without its      ECO 1 on the routed database of   antenna probe on the
                 diode credit marks 18 gate shapes       1.0: a Metal5 jumper beside each  ECO's and the pair's
                 behind nine SRAM address inputs on      of 13 SRAM pins of seven nets,    GDS, and its selftest
                 eight nets, at cumulative ratios of     and a Metal3 link in place of a   on the GDS of 1.0;
                 213 to 277 against 200. The flow's      Metal2 link on the tie net of     the ECO's sign-off
                 check leaves out each SRAM pin's own    the BIST address pins. No cell    and release runs
                 ratio (72 to 82 on Metal2), so it       is added or moved.
                 passed them.
V2     Minor     The flow had no ECO stage, so a late    ``make eco1`` runs scripted       the ECO's sign-off
                 fix had no path that keeps the frozen   stages on the routed database of  run, with its
                 database.                               1.0 into a folder of its own,     [frozen] table, and
                                                         with a sign-off configuration     ``make signoff``
                                                         of the same locked limits, a
                                                         [frozen] table and its own
                                                         targets.
V3     Minor     ``make ci`` ran its steps one after     The steps run side by side        .ci/run on a clean
                 another, so the block flow waited for   within the machine's cores, each  clone, timed
                 the sign-off function runs.             with its own log, and the total
                                                         follows the block flow alone.
=====  ========  ======================================  ================================  ======================

5 Review of the Release 1.2 Clock Power Plan
============================================

The plan of release 1.2 (Selenga-CFE Specification, section 12.2) was reviewed twice before its
flow was built. The first review read the plan with the clock scripts and records of 1.1 and
found cases P1 to P4, which the plan answered before it was written into the specification. The
second review read only the hand-off sheet and the specification and worked cases C1 to C8 with
the kit's Liberty and LEF figures. The table lists each case, its fix and the test or run that
covers it.

=====  ========  ======================================  ================================  ======================
Case   Severity  Failing case                            Fix                               Covered by
=====  ========  ======================================  ================================  ======================
P1     Serious   Leaf buffers under every gate copy      A gate copy drives its registers  clock report at slow,
                 add a stage of 0.28 to 0.34 ns, so the  directly, and the insertion       typical and fast; the
                 latest arrival comes to 2.66 to 3.08    target is 2.6 ns, 0.1 ns inside   Liberty check of the
                 ns at slow.                             the limit.                        views of 1.2
P2     Serious   Power recovery keeps no setup margin,   Recovery with ``scan_en`` and     the pair's flat timing
                 and with the scan controls free the     ``scan_mode`` held low, then      of every endpoint at
                 scan enable path sets its worst slack,  setup repair with the 0.4 ns      slow; the vote loop
                 so the vote loop can end below zero     margin, then hold repair.         after placement and
                 once extracted.                                                           after routing
P3     Serious   Padding in a 0.3 ns window on           Padding only on the routed and    skew at slow on the
                 placement estimates read 0.45 to 0.67   extracted arrivals, since the     routed block, and the
                 ns of skew after routing.               global-route arrivals strayed by  padding counts of
                                                         up to 0.5 ns (run 20); tree       each stage in the run
                                                         buffers kept out of macro halos.  record
P4     Serious   Two BIST address pins gated on Metal3   A tie cell of its own for each    antenna probe on the
                 put their SRAM-internal Metal2 on a     Metal3-gated BIST pin, checked    GDS of the block and
                 neighbor's gate through a Metal2 jog    in the final stage; antenna       of the pair of 1.2;
                 (ratio about 217), which the flow's     check and repair with each SRAM   the final stage's
                 check read as about 11.                 input's own ratio.                tie check
C1     Serious   At 30 fF a gate copy reaches about      The sign-off's limit is 150 ps    clock-pin slew at
                 132 ps at typical and 204 ps at slow,   at typical. Routed groups of 30   every tree pin, each
                 and the root net of a ``buf_16`` 155    fF reached 161 ps there (run      corner and mode, on
                 to 230 ps at slow.                      19), so groups are bounded at     the final layout
                                                         27 fF. The slow figures are
                                                         reported, not judged (214.5 ps
                                                         in 1.1).
C2     Serious   Halving the register boxes of 1.1       Groups grow from a corner by      clock stages of 1.2:
                 gives 1,320 to 1,680 copies, which do   nearest neighbors within the      copies, sinks and
                 not fit a root and three levels.        load bound (1,187 copies at 27    branchings in the run
                                                         fF on the placed 1.1 database),   records 19 and 20
                                                         and the tree takes the least
                                                         depth with branchings up to
                                                         eight.
C3     Serious   The 9.6 mW target rests on the          A budget for each class, padding  power by class of
                 padding count, which the plan does not  included (run record 18), and     each routed run
                 estimate (at most about 380 buffers).   padding counted in every run.
C4     Serious   A buffer moved out of a macro halo      Buffers are sized after the move  clock report and
                 drives children across the macro by     from the load at the new place,   padding counts; tree
                 a detour of about 1,330 um.             and routed padding balances the   buffer moves in the
                                                         detour.                           run record
C5     Serious   A padding buffer on the launching side  Setup repair with the scan        the vote loop after
                 of the vote loop costs 0.15 to 0.18 ns  controls held low follows each    routing; the pair's
                 of its +0.114 ns; hold repaired before  padding step, and hold is         flat timing; the
                 padding can be undone by it.            repaired after each padding       clock report after the
                                                         step; skew is read again after    repair route
                                                         the repair route and the stage
                                                         fails over the limit.
C6     Minor     Power recovery takes paths to zero      Setup repair with the 0.4 ns      vote loop after the
                 slack, so setup repair must restore     margin follows recovery, and the  tree and after routing
                 the margin on many endpoints.           vote loop is reported.
C7     Minor     SRAM input hold binds at slow (at       Hold is repaired with the slow    SRAM input hold at
                 least 0.52 ns of data delay on DIN),    and fast corners loaded, and the  slow and fast in the
                 not only at fast.                       SRAM input hold is reported at    clock report
                                                         both.
C8     Minor     The functional ``ADDR[2]`` and          Left to the antenna probe of the  antenna probe on the
                 ``ADDR[3]`` pins of ``u_state0`` and    GDS, which reads the SRAM's own   GDS of the block and
                 ``u_state2`` face each other across     Metal2; a straight Metal2 link    of the pair of 1.2
                 the channel; a straight Metal2 link     would be marked there.
                 would reach a ratio of about 205.
=====  ========  ======================================  ================================  ======================

The tests of P1 to P4 on release 1.2 (run 26, ``make signoff`` from a clean checkout):

- P1: ``clk_cf`` insertion delay 1.937 ns at slow, 1.261 ns at typical and 0.854 ns at fast,
  against the target of 2.6 ns; the Liberty views within 57.0, 45.1 and 36.3 ps.
- P2: the pair's flat timing of every endpoint passed, at worst +0.222 ns setup at slow and
  +0.100 ns hold at fast; the vote loop read +0.415 ns after recovery and +0.320 ns on the final
  layout at slow.
- P3: skew 0.466 ns at slow on the routed block before padding and 0.446 ns after it, with 2
  padding buffers; the padding counts of runs 21 to 25 are in their records (145, 208, 149,
  110 and 2).
- P4: no antenna marker in the GDS of the block or of the pair; 24 of 24 Metal3-gated BIST pins
  alone on their tie nets.
- C1: a gate copy pushed 49 um from its group by legalization read 155.7 ps at typical (run 24);
  drivers more than 5% over their bound after legalization are now split, and the worst clock
  sink reads 140.7 ps at typical.

6 Review of Release 1.2
=======================

Release 1.2 was reviewed from its commit (the README, run records 18 to 26, its sign-off
configuration, its clock scripts, the pending list, the integration notes and the layout
pictures). Three findings, none of them in the layout, are listed below with their fixes.

=====  ========  ======================================  ================================  ======================
Case   Severity  Failing case                            Fix                               Covered by
=====  ========  ======================================  ================================  ======================
R1     Minor     The ``tool:`` reasons of the pair and   Each reason and open item gives   the pair sign-offs of
                 the open items of the integration       the figures of the run that read  runs 27 and 31, each
                 notes quoted runs 12 and 16 (hold       it and names that run.            row read against its
                 -1.83, -1.25 and -0.89 ns), while run                                     report
                 26 read -1.284, -0.851 and -0.597 ns.
R2     Minor     The pairs of 1.1 and 1.2 shared one     The pair configuration takes its  record check of the
                 name, so ``runs/signoff.csv`` held one  name from a release variable      1.1 pair on a build of
                 row set and the record check of 1.1     (``selenga_cfe_pair-1.1``,        1.1 (run 27): fails on
                 would fail against the figures of 1.2.  ``-1.2``, ``-compact``), each     the shared rows, passes
                                                         recorded from a build of its own  16 of 16 on its own
                                                         release.
R3     Minor     The routed stage held the antenna       Under ``HELD_NETS_STRICT`` each   ``held-nets-selftest``
                 diode nets by name, and two escaped     held net and cell is looked up    on the routed database
                 names were not found (STA-0361 and      on its own and mapped back to     of 1.2; the compact
                 STA-0349 in runs 25 and 26), so those   its database object, and a name   flow's CTS and routed
                 nets were not held.                     that matches nothing stops the    stages
                                                         stage.
=====  ========  ======================================  ================================  ======================

The tests of R1 to R3:

- R1: the three ``tool:`` rows were run again on the pair of 1.1 (run 27) and of 1.2 (run 31),
  and each still fails for the reason given.
- R2: the 1.1 pair's record check failed on the shared rows (``fail hold_slack_ns: -1.8333,
  recorded as -1.2839``) and passed 16 of 16 on its own rows (run 27).
- R3: on the routed database of 1.2 the strict lookup finds all 350 diode nets and 112 drivers,
  and the two escaped nets and cells that a lookup by name loses. An injected name stops the
  lookup with ``1 held name(s) match nothing in the database``. The same lapse was found in the
  CTS stage of 1.2, whose list of cells held through power recovery lost 49 escaped register
  names (49 STA-0349 warnings in run 26). Release 1.2 keeps both lookups as released, and the
  derivative takes the strict one.

7 Review of the Compact Derivative Plan
=======================================

The derivative (Selenga-CFE Specification, section 14) was reviewed twice. The first review read
the plan with the floorplan, pin and grid scripts and records of 1.2 and found K1 and K2, which
the plan answered before it was written into the specification. The second review read only the
hand-off sheet and the specification and worked cases F1 to F5 with the kit's LEF and Liberty
figures. The table lists each case, its fix or the reason for none, and the test that covers it.

=====  ========  ======================================  ================================  ======================
Case   Severity  Failing case                            Fix                               Covered by
=====  ========  ======================================  ================================  ======================
K1     Serious   With 64.32 um margins and 40 um halos   A 10 um halo on the short, pin-   the grid stage's row
                 on every side, each 24 um margin strip  less sides of every macro, which  check, seen to stop on
                 lies under the TopMetal1 straps of one  widens each strip to 54 um under  a grid without the
                 net only, so one Metal1 rail of about   straps of both nets; the grid     west margin's VSS
                 325 row segments on each side floats.   stage stops on a row segment      straps; CI's supply
                                                         crossed by one net only.          check; IR and LVS
K2     Serious   A 24 um strip holds one stage register  The same side halos, so that a    the placed distance of
                 or one gate copy per row, so about 35   strip row holds two or three      every stage register
                 registers would go up to 780 um from    registers with room for the port  from its pin; clock
                 their pins and a gate copy 174 um from  buffer and a gate copy.           slew at the stage
                 its registers would load about 31 fF.                                     registers; SRAM input
                                                                                           hold
F1     Serious   The clock-slew target is judged at      None. The SDC sets no clock-path  clock slew at every
                 typical, while a gate copy at 27 fF     slew limit, and the limit that    tree pin, each corner
                 reaches 185 ps at slow.                 applies is the sign-off's 150 ps  and mode; the slow
                                                         at the typical corner, as in      figure is reported
                                                         release 1.2 (case C1).
F2     Minor     The derivative keeps the cell name      None. The names are part of the   integration notes,
                 ``selenga_cfe`` of release 1.2, so a    interface that the chip's logic   section on the
                 library holding both views would        sees. A chip takes one of the     derivative
                 replace one layout by the other.        two macros, never both.
F3     Minor     The placed channel is 126.67 um and     The specification quotes the      the floorplan check,
                 the east margin 64.75 um, since the     placed values.                    which holds the set
                 east column is floored to the site                                        margin and the channel
                 grid.                                                                     within one site
F4     Minor     The south pins after each group gap     None. The pins keep the queries   DRC and the detailed
                 are off the 0.48 um Metal4 grid         and gaps of 1.2, which routed     router's pin access on
                 (547.04 and 968.80 um).                 clean.                            the derivative
F5     Minor     A 24 um strip holds two gate copies,    The specification is corrected.   none needed
                 not one; the 40 um channel strip is
                 crossed by both nets; the feed points
                 drop also for 41 straps a net in place
                 of 44.
=====  ========  ======================================  ================================  ======================

The tests of K1 and K2 on the derivative (run 35):

- K1: the grid stage reads ``Row segments: 1194, 0 crossed by one supply net only``, and with the
  VSS straps over the west margin removed it stops on 328 segments; CI's supply check passes, and
  IR (0.072%) and LVS pass in the derivative's sign-off.
- K2: with one or two stage registers a strip row, every stage register lies within 89.63 um of
  its pin on the final database (limit 110 um, mean 49.64 um); each gate copy of the stage lies
  within 41.03 um of its farthest register; clock slew at the clock pins reads 136.9 ps at typical;
  SRAM input hold at 332 pins reads +0.310 ns at slow and +0.100 ns at fast. Spreading the stage
  (runs 29 and 34) is why the registers lie beyond the 50 um of the plan.

8 Findings of the Derivative's Runs
===================================

Runs 37 to 42 (run record 37) looked for a derivative whose chains keep the order of 1.2, so
that its [frozen] logic holds. They found three weaknesses, which stay open. None of them is a
fault of the derivative as routed in run 35, whose sign-off fails only on the chain order.

=====  ========  ======================================  ================================  ======================
Case   Severity  Failing case                            Fix                               Covered by
=====  ========  ======================================  ================================  ======================
D1     Serious   Seven nets of the tree of 1.2 have      ``CLOCK_BAND_SPLIT`` = 1 gives    the clock reports of
                 sinks above and below one SRAM within   each band between the SRAM rows   each stage; run 41
                 its width. The global route's overflow  a subtree of its own, and no      routed the split tree
                 iterations over the rows, where         tree net spans a row (run 41).    at 0.570 ns of skew
                 TopMetal1 is the only vertical layer,   Not set for the derivative,
                 lengthen them: skew 0.755 ns (run 37)   whose own chain order routes the
                 and 0.971 ns (run 38) at slow on the    tree of 1.2 at 0.455 ns.
                 routed tree, against 0.318 ns on the
                 first pattern routes.
D2     Minor     ``GRT_REGION_ADJUSTMENTS`` takes        None yet. Run 35 was routed with  the probes of run 38;
                 capacity away in the margin strips,     it, and dropping it changes the   the derivative's
                 where it was meant to leave more, and   derivative.                       sign-off (DRC, routing)
                 on 111 Metal3 gcell edges it
                 underflows from 0 to 65,533 tracks
                 (GRT-0113).
D3     Serious   The routed stage holds every net that   None yet. Runs 35 and 40 met no   the routed stage, which
                 an antenna diode joined after global    such repair.                      stops on the error
                 routing. When its hold or setup repair
                 picks such a net, OpenROAD stops
                 instead of passing it by: RSZ-3009
                 (run 37) and ODB-0372 (run 41).
=====  ========  ======================================  ================================  ======================

9 Faults of the RTL of Releases 1.0 to 1.2
==========================================

Two faults of the frozen RTL were found after release 1.2, and release 1.4 repairs both
(specification, sections 8.2 and 15). Run ``test=apply`` of the testbench checks each, fails on
the frozen RTL, and passes on the repaired RTL. The table also lists the weakness of the
testbench that the repair brings.

=====  ========  ======================================  ================================  ======================
Case   Severity  Failing case                            Fix                               Covered by
=====  ========  ======================================  ================================  ======================
E1     Serious   Two activations with no result between  An activation pulse, delayed 22   ``check_record_after_
                 them leave the record of complete       cycles to the vote entry and      two_activations`` in
                 lines uncleared, since the vote told    held to the next result, clears   run ``test=apply``; the
                 generations apart by the generation     the record. The model counts      model test
                 bit, which is the same again. Lines     activations.                      ``test_two_activations_
                 decided under another configuration                                       without_result_clear_
                 vote (specification, section 5.3).                                        record``
E2     Minor     HOLD_LOW read in the transfer right     HOLD_LOW and HOLD_HIGH read the   ``check_hold_after_
                 after an APPLY returns the old holding  staging set while the copy is     apply`` in run
                 register, since the copy loads one      under way.                        ``test=apply``
                 edge after the read data is taken
                 (interface, section 4).
W1     Minor     The testbench cannot see a delay of     None in the testbench, which is   ``make activation-probe``
                 the activation pulse one cycle short    locked. A probe in a copy of the  on every testbench run,
                 or long: the record differs only when   vote counts pulses that miss the  with 21 and 23 cycles
                 an old result meets the pulse or a new  first result of their             caught by
                 one comes before it, and no run shows   generation.                       ``activation-probe-
                 that at the outputs.                                                      selftest``
=====  ========  ======================================  ================================  ======================
