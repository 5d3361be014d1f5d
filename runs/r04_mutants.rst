..  ---------------------------------------------------------------------------
..  r04_mutants.rst
..  Mutation check and the tests it asked for
..  ---------------------------------------------------------------------------

======================
Run 04: Mutation Check
======================

``signoff run signoff/selenga_cfe.toml --only mutants,coverage`` on the first passing testbench
caught 23 of 30 mutants over all modules (the bar is 26) and 19 of 20 in control logic (the bar
is 14). Coverage was already over its bar. The tool's own lines:

::

    FAIL  mutants      1 of 2 items passed, 254 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (7 others proved equivalent)
    survivor 2:  rtl/cfe_cordic.sv:169: bit 3 of a constant inverted in 'tag[STAGES]'
    survivor 6:  rtl/cfe_config_cdc.sv:91: u_acknowledge_sync.stage2_q inverted
    survivor 13: rtl/cfe_reset_sync.sv:26: rst_n stuck at 1 in 'scan_mode ? rst_n : release_n'
    survivor 18: rtl/cfe_vote.sv:90: '~velocity[i]' stuck at 1 in 'bound.high[i] & ~velocity[i]'
    survivor 19: rtl/cfe_vote.sv:99: select_score[60] inverted in '~right[i]'

Each survivor got a test, and the design was left alone:

- ``sequence_mix`` puts lines with a sequence error and clean lines back to back, so that the error
  flag of neighbouring gates differs in the CORDIC pipeline (survivor 2).
- ``reset_reload`` starts the stream at the release of ``rst_cf_n``, so that the reload lands
  inside a final firing and a second activation would change results (survivor 6).
- The pass-through run repeats its resets with ``scan_mode`` high, where the reset bypass carries a
  beat in the cycle after ``rst_cf_n`` rises (survivor 13).
- ``vote_edges`` places neighbours exactly at the tolerance and one above it, and candidates with
  equal and adjacent scores (survivors 18 and 19).

=================  ===========  ==============
Check              Before       After
=================  ===========  ==============
All modules        23 of 30     28 of 30
Control logic      19 of 20     19 of 20
Lines covered      n/a          99.8%
Branches covered   n/a          99.75%
=================  ===========  ==============

Three survivors remain and are judged unobservable. The neighbor wrapper's read flag stuck at 1
reloads the capture register with the word that the macro model still holds. The in-order flag
of the line-complete record stuck at 1 needs a last-gate result that is out of order, which no
stream can give, because a firing restarts its gate count at 0. The status capture with its
release stuck at 1 stores the same word again, except within about one hclk cycle of a core
reset, which the minimum reset length excludes.
