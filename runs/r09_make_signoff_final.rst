..  ---------------------------------------------------------------------------
..  r09_make_signoff_final.rst
..  make signoff from a clean checkout of the final commit
..  ---------------------------------------------------------------------------

==========================================================
Run 09: make signoff from a Clean Checkout, Final Commit
==========================================================

``make signoff`` was run again in a fresh clone of commit e362cbf, after the pair fixes of run
08, and took about 80 minutes on 8 threads. The block came out exactly as in run 07 (the same
figures to the last digit), and the pair's run ended OPEN with only its pending rows. The step
summary, as written to ``build/signoff_steps/summary.txt``:

::

    step             result    seconds  note
    block            pass         1628  
    floorplan        pass            8  
    floorplan_self   pass           43  
    power_sources    pass            1  
    scan_shift       pass          145  
    xcheck           pass           20  
    block_signoff    pass         1619  SIGNOFF PASS selenga_cfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views            pass           82  
    liberty          pass          405  
    pair             pass           43  
    pair_self        pass            7  
    flat_timing      pass          168  
    pair_signoff     open          671  SIGNOFF OPEN selenga_cfe_pair (not signed off): 25 passed; open: size, parasitics, slack, electrical; not applicable: lock, frozen, rebuilt, goals, faults
    signoff_steps: 12 of 13 steps pass

The block's figures, within 2% of ``runs/signoff.csv``:

::

    figures: synth_cells=40515 die_area_um2=3.8754e+06 cell_area_um2=7.6072e+05
             wire_length_um=2.8302e+06 power_mw=57.558 setup_slack_ns=0.37581
             hold_slack_ns=0.033015 timed_endpoints=32366

The one step that does not pass is the pair's sign-off, whose open items are the four rows of
``signoff/pending`` described in run 08. They are the next work.
