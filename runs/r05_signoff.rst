..  ---------------------------------------------------------------------------
..  r05_signoff.rst
..  First sign-off groups on the routed block
..  ---------------------------------------------------------------------------

===========================================
Run 05: First Sign-off Groups, Routed Block
===========================================

The sign-off command was run on a copy of the routed database of run 03 (``-D
results=build/snap_r05``), one group at a time with its own ``--out``: ``timing``, ``layout`` and
``logic`` first, then ``decks`` and ``gatesim``. The whole run, and so a verdict of the block, was
not made yet.

=============  ==========  ===================================================================
Group          Verdict     Figures and misses
=============  ==========  ===================================================================
layout         passed      placement, macros, grid, routing (0 violations), antenna, power
                           (54.0 mW on the workload), ir (0.087% fed at the TopMetal1 pins)
logic          passed      size, equiv, structure, crossings, rtl (26 of 18,671 compare points
                           rest on 20,000 random cycles)
gatesim        passed      24 of 24 runs on the synthesized and the final netlist
lvs            passed      11 of 11 items, the kit's SRAMs as black boxes
drc            passed      3 of 3 items (1,382 s); density was not checked
timing         failed      func passes setup and hold at every corner. Shift fails recovery
                           (-5.92 ns) and setup (-1.97 ns) from ``rst_cf_n``; slew, capacitance
                           and port buffers in electrical; clock-pin slew at typical
=============  ==========  ===================================================================

The tool's own lines for the misses:

::

    fail recovery/shift/slow_1p08V_125C: -5.9179 ns (at least 0), rst_cf_n to
         bank0_config[36]$_DFFE_PN0P_/RESET_B; 2531 of 2600 endpoints miss
    fail slew/func/slow_1p08V_125C: 12 pins over; worst
         u_cordic.g_lane[1].rotor[0][100]$_DFFE_PP_/D 3.489 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst place8515/X 325 fF (at most 300),
         u_state2.u_macro/A_DOUT[19] 88.82 fF (at most 64)
    fail port_buffers: 242 ports meet logic with no buffer or pad between
    fail slew/func/typ_1p20V_25C: 204.81 ps (at most 150),
         u_vote.window_right_newer[11]$_DFFE_PN0P_/CLK; 1608 of 5630 pins over

The first logic run failed structure (19 unread AHB bits), crossings (87 unlisted) and rtl (the
CORDIC stage registers, arrays of packed structs, were not matched by name). The configuration
now lists the unread bits with their reason, the handshakes as synchronisers with qualified data,
the two reset synchronizers, and the CORDIC registers as renamed, and all three pass.

Diagnosis of the timing misses, for the next run:

- In shift mode ``scan_mode`` bypasses the reset synchronizer, so ``rst_cf_n`` drives 2,600
  reset pins through the bypass mux. The flow repairs only mode func, where the reset tree starts
  at the synchronizer, so the raw net is left with long wire and few buffers.
- The slew and capacitance misses are nets that repair after routing never saw. The worst is the
  CORDIC stage-0 sign bit (fanout 57) and the u_state2 read data bit 19, whose capture register
  was placed away from the macro pin.
- The clock tree was sized for the slow-corner insertion limit. Its leaves drive up to eight sinks
  with long wires, which gives 205 ps of slew at typical against 150.
- The flow places no port buffers.

Not run: the function group on the final netlist,
the levels check of the pair, rebuilt views, record and faults.
