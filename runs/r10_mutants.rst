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
