..  ---------------------------------------------------------------------------
..  r44_rtl_repair.rst
..  Release 1.4, RTL repair laid out by the flow of 1.2
..  ---------------------------------------------------------------------------

====================================================
Runs 44 and Later: Release 1.4, RTL Repair of 1.2
====================================================

Release 1.4 repairs two faults of the frozen RTL (design review, cases E1 and E2): the record of
complete lines is cleared by an activation pulse delayed 22 cycles to the vote entry, in place
of a comparison of the generation bit, and HOLD_LOW and HOLD_HIGH read the staging set while the
copy into the holding register is under way. The repair is ``eco/fix1_rtl.patch``, applied to a
copy of the RTL, and ``make fix1`` lays it out anew with the block flow up to the tie cells and
the stages of 1.2. Runs 44 to 46 were made in the working tree at 8 threads on a new machine,
whose ``build/`` started empty.

Run 44: release 1.2 rebuilt on the new machine
==============================================

``make -C flow ties`` and ``make power1`` rebuilt release 1.2 from its RTL. The final DEF
(md5 4aaa2437) and netlist (9a0fd302) equal those of run 26 byte for byte.

Function of the repaired RTL
============================

With the locked testbench, run ``test=apply`` fails on the frozen RTL at its first new check
(``holding register read right after the apply: expected {ratio 0 ensemble 16 gates 96 lines 3
...}, got {ratio 1 ensemble 8 gates 16 lines 2 ...}``) and passes on the repaired RTL, as do the
other 15 runs. Sign-off of the repaired RTL, ``--only lock,design,bench,coverage,mutants``:
every check passes, with the same three survivors as the frozen RTL (the neighbor read issue
flag, the in-order flag of the vote, the status release), each proved equivalent by its proof
in ``tests/formal`` (the vote's proof on the repaired vote, ``vote_in_order_fix1``). The model
test ``test_two_activations_without_result_clear_record`` fails on the model as it was (gate 0
0x200016C0, velocity -2368) and passes on the repaired model, and ``make cases-check`` finds the
generated cases unchanged.

The activation probe counts, in every testbench run, pulses that meet an older result or come
after the first result of their generation: 112 pulses, 0 late, 0 early. With 21 cycles it
counts 4 late and 4 early, with 23 cycles 3 and 3. The testbench alone passes with both.
