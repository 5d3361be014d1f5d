..  ---------------------------------------------------------------------------
..  r06_clean_flow.rst
..  Clean flow with repair fixes and whole block sign-off
..  ---------------------------------------------------------------------------

===========================================
Run 06: Clean Flow and Whole Block Sign-off
===========================================

The flow was run from synthesis to GDS in an empty results folder (``make -C flow all``, 8
threads, 28 minutes) at commit 39765df, with the fixes that run 05 called for:

- ``buffer_ports`` before the first repair, so that every switching port meets its own buffer.
- ``repair_design`` with 30% slew and capacitance margins and a 600 um wire limit, after the tree
  and again at global route, since extraction reads long wires slower than the estimates.
- Clock-gate copies for at most five registers within 40 um, with ``sg13g2_buf_4`` leaves.
- In the shift SDC, ``rst_cf_n`` gets the launch clock of the func SDC. With the scan controls
  free in the flow, the bypassed reset tree is repaired as in func.

Flow figures, slow corner unless stated:

============================  ==================  ==================
Figure                        Run 03              Run 06
============================  ==================  ==================
Cells, routed                 40,470              43,011
Utilization, routed           54.7%               55.9%
clk_cf setup WNS              +0.42 ns            +0.05 ns
clk_cf hold WNS, fast         +0.02 ns            +0.05 ns
clk_cf insertion / skew       2.146 / 0.445 ns    2.193 / 0.467 ns
Overflow, router, antennas    0, 0, 0             0, 0, 0
============================  ==================  ==================

The whole sign-off run (``signoff run signoff/selenga_cfe.toml -j 8``, 1,473 s) then passed
every check of run 05 that had failed. Shift recovery and setup, slew, capacitance, port buffers
and clock-pin slew at typical now pass, and the sign-off slacks are +0.401 ns setup and +0.058 ns
hold. IR drop was fed for the first time at the 1,584 crossings of each net with the assumed chip
grid, and passed. DRC (3 of 3, 1,466 s), LVS (11 of 11), gate-level simulation (24 of 24), the
rtl and equiv proofs and mutants passed as well. The verdict was still FAIL, for two reasons that
lie outside the design:

::

    fail pending/slew/*: nothing fails under the pending row selenga_cfe:electrical:slew/*: remove the row
    fail pending/*: nothing fails under the pending row selenga_cfe:ir: remove the row
    error run: runs/signoff.csv has no row for selenga_cfe: run once with --record, and commit it
    figures: ... power_mw=57.516 period_ns=10 setup_slack_ns=0.40129 hold_slack_ns=0.058498 ...

The seven rows that covered nothing were removed from ``signoff/pending``, and the run was
repeated with ``--record`` to write ``runs/signoff.csv``.

The views of this database gave one miss in the Liberty check (``flow/views/check_liberty``).
The last flop of chain 3 lay about a millimetre from ``scan_out[3]``, behind two repeaters, and
the earliest and latest arrival of one edge at that pin differed by 163 ps at slow and 120 ps at
typical, more than the model's single arc can hold within 100 ps. Every other arc was within
86 ps. The chain stitching was changed so that each chain ends on the register nearest its pin
(run 07).
