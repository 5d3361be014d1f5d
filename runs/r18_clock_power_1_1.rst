..  ---------------------------------------------------------------------------
..  r18_clock_power_1_1.rst
..  Clock power of release 1.1 by class
..  ---------------------------------------------------------------------------

=============================================
Run 18: Clock Power of Release 1.1 by Class
=============================================

Release 1.1 spends 12.828 mW of its 58.839 mW on the workload in the clock network, as the
sign-off's ``clock_power_mw`` counts it: every instance whose output carries a clock. This run
breaks both figures down by class with ``flow/power_classes.tcl``, which reads the sign-off's own
power folder of run 16 (``power/instances.tsv`` and the clock and sequential groups of
``power/clocks.log``), the final database and the typical parasitics of that run. The switching
power of each clock driver is split between its pins and its wire in the proportion of the net's
pin and wire capacitance. The table sums to the sign-off figures to the last digit.

::

    class                      count   cell_mw   load_mw  total_mw
    clock gates                 1799     3.561     0.675     4.236
    trunk and tree buffers       364     1.669     1.248     2.918
    leaf buffers                  80     0.250     0.062     0.312
    padding buffers             1148     2.197     0.788     2.984
    other clock drivers            0     0.000     0.000     0.000
    clock wire                     0     0.000     2.378     2.378
    registers                   5731     9.958     0.935    10.893
    logic                     134326     2.387     5.745     8.132
    delay cells                  894     0.402     0.099     0.501
    SRAMs                          6    26.431     0.055    26.486
    clock network                                           12.828
    all                                                     58.839

Cell power is internal plus leakage, and load power is the switching power into the pins that
the class drives. The load of the gates is the registers' clock pins, and the load of the tree is
the gates' and leaf buffers' clock pins and the padding buffers. The logic row holds the fill,
tie and antenna cells at zero. The registers' own internal power, most of it at their clock pins, is sequential power outside
the clock network, and the frozen RTL fixes it.

Planned savings
===============

Each change of release 1.2 is judged against the class that it acts on. The counts of gate copies
and tree buffers come from the clock stages of release 1.2 on the placed database of 1.1 (run 19).

======================  ===============================  ===========  ==========================
Class                   Change                           Expected     Basis
======================  ===============================  ===========  ==========================
Clock gates             1,799 to 1,092 copies, same      -1.4 mW      1.98 uW of cell power a
                        registers                                     copy
Trunk and tree          364 to 176 buffers, 1,092 gate   -1.2 mW      cell power by count, load
                        clock pins in place of 1,799                  by gate clock pins
Leaf buffers            80 to 39                         -0.15 mW     by count
Padding buffers         1,148 to a budget of 300         -2.2 mW      2.6 uW a buffer, counted
                                                                      only once routed
Clock wire              fewer tree and padding nets      -0.4 mW      estimate
Clock network           12.8 to about 7.4 mW             -5.4 mW      target 9.6 mW
======================  ===============================  ===========  ==========================

Without any saving from padding the network comes to about 9.6 mW, exactly at the target, so the
padding count decides the margin and is recorded in every run.
