..  ---------------------------------------------------------------------------
..  r01_size.rst
..  Synthesized size against CANDIDATES
..  ---------------------------------------------------------------------------

=======================================
Run 01: Synthesized Size and CANDIDATES
=======================================

The first synthesis of the full RTL (``make -C flow synth``, Yosys with the slow-corner Liberty,
clock gates on every enabled bank) was run at three values of ``CANDIDATES`` to set the size
parameter against the planned 32,000 placed cells. Logic cells exclude ABC buffers and ties.

==========  ===========  ==============  ===============================
CANDIDATES  Logic cells  Cells in all    Supported ratios
==========  ===========  ==============  ===============================
8           31,969       40,369          2:3, 3:4
9           33,007       41,784          2:3, 3:4, 4:5
12          36,606       46,389          2:3, 3:4, 4:5, 5:7
==========  ===========  ==============  ===============================

The vote and the unfolding grow by about 870 logic cells per candidate lane. The value 8 comes
nearest the planned size and was fixed for the block. With the corrected candidate count of the
specification (m + n when m or n is even), ratio 4:5 needs 9 candidates, so the block supports
2:3 and 3:4 and answers a RATIO write of 4:5 or above with ERROR.

The C = 12 run placed 45,065 cells, of which about 4,600 were tie cells, one for the reset pin of
every flip-flop without a reset. Sharing the ties (run 03) removed most of them.
