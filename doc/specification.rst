..  ---------------------------------------------------------------------------
..  specification.rst
..  Selenga-CFE function, arithmetic, pipeline and floorplan
..  ---------------------------------------------------------------------------

=========================
Selenga-CFE Specification
=========================

1 Design
========

Selenga-CFE estimates blood velocity for color flow imaging from staggered-PRF ensembles. It
takes one beamformed IQ gate sample per cycle of ``clk_cf`` (100 MHz), accumulates the lag-T1
and lag-T2 autocorrelations and the power of every gate over an ensemble of up to 16 firings,
extracts both phases on the final firing, unfolds the velocity over the remainder table of the
stagger ratio with a vote of eight causal neighbors, and returns one 32-bit result per cycle to
the scan converter. It also carries the chip's 128-bit B-mode envelope bus from its west edge to
its east edge in exactly two ``clk_cf`` cycles, so that four instances can be abutted in one row.

The block ``selenga_cfe`` is hardened as one flat partition on IHP SG13G2 with six two-port SRAM
macros. The top ``selenga_cfe_pair`` holds two abutted instances, ``u_west`` and ``u_east``.

The data flow is:

1. ``cfe_iq_input`` registers the IQ pins, finds firing boundaries, counts gates and derives the
   interleave slot, the first and final firing and the state address.
2. ``cfe_correlator`` reads the state of the gate, forms the lag product, the power and the new
   sums, and writes the state back.
3. ``cfe_cordic`` turns the final lag sums into two 12-bit angles.
4. ``cfe_unfold`` forms the velocity and consistency error of every remainder-table candidate.
5. ``cfe_vote`` scores the candidates against eight causal neighbors and selects one.
6. ``cfe_output_buffer`` queues the results for the scan converter.

``cfe_ahb_regs`` and ``cfe_config_cdc`` hold the configuration on ``hclk`` and move it into
``clk_cf``. ``cfe_passthrough`` carries the B-mode bus.

2 Parameters and Configuration
==============================

2.1 Size parameter
------------------

``CANDIDATES`` is the number of remainder-table candidates evaluated per cycle. It lies between
8 and 16 and is fixed for the hardened block. It decides which stagger ratios are supported and
leaves the throughput unchanged. The block is hardened with ``CANDIDATES`` = 9, the smallest size
that supports 4:5 (section 11.1).

The hand-off sheet estimates about 32,000 placed cells. At 9 candidates the sign-off run of the
final layout (runs 11, 12 and 13) counts 33,078 logic cells and 45,218 placed standard cells,
fill and taps excluded. The placed count adds what the implementation inserts beside the
logic, counted by instance in the final database:

=====================================  ======
Inserted cells                         Count
=====================================  ======
Repair buffers (slew, load, wires)     6,516
Clock tree buffers, gates and pads     3,391
Hold delay cells                       957
Tie cells                              633
Port buffers                           430
Antenna diodes                         358
=====================================  ======

Scan replacement changes the flip-flops in place and adds no cells.

2.2 Configuration fields
------------------------

The configuration is one set of the fields below. A set is applied as a whole (section 8).

==================  =====  ===============  =========  ===========================================
Field               Bits   Legal range      Default    Meaning
==================  =====  ===============  =========  ===========================================
``ratio``           3      0 to 4           0          Stagger ratio code (table 2.3)
``ensemble``        5      3 to 16          8          Firings per ensemble (N)
``gates``           10     16 to 512        256        Gates per line (G)
``lines``           5      1 to 16          4          Lines per interleave group (L)
``threshold``       16     any              0          Power threshold, in units of ``power``
``tolerance``       12     any              256        Vote tolerance, in velocity units
``weight``          8      any              16         Vote weight, added per disagreeing neighbor
==================  =====  ===============  =========  ===========================================

A set is legal when every field is in range, the ratio is supported by ``CANDIDATES`` and
``lines`` times ``gates`` is at most 1,024.

2.3 Stagger ratios and candidates
---------------------------------

A ratio m:n means that the two pulse intervals are T1 = m T0 and T2 = n T0. Let x be the phase
advance per T0, in (-pi, pi]. The two lag phases are m x and n x, each measured modulo 2 pi, and a
candidate is a pair of wrap counts (k1, k2) with k1 = round(m x / 2 pi) and k2 = round(n x / 2
pi). The wrap count of m x changes m times over the range of x when m is even and m - 1 times when
m is odd, so a ratio has m + n candidates when m or n is even, and m + n - 1 when both are odd.

The candidates of every ratio are a prefix of one ordered list, so candidate j has the same wrap
counts for every ratio. The list is ordered by the distance of the candidate's interval of x from
zero, the positive one first.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
j      0      1      2      3      4      5      6      7      8      9      10     11     12     13     14
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
k1     0      0      0      1      -1     1      -1     2      -2     2      -2     3      -3     3      -3
k2     0      1      -1     1      -1     2      -2     2      -2     3      -3     3      -3     4      -4
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The ratio codes, their candidate counts and the velocity scale c = round(2^17 / (m + n)) are:

=====  =====  ==========  ========
Code   Ratio  Candidates  c
=====  =====  ==========  ========
0      2:3    5           26214
1      3:4    7           18725
2      4:5    9           14564
3      5:7    11          10923
4      7:9    15          8192
=====  =====  ==========  ========

A ratio is supported when its candidate count is at most ``CANDIDATES``. The hardened block has
``CANDIDATES`` = 9 and supports codes 0 to 2. With 12, codes 0 to 3 are supported, and with 8,
codes 0 and 1.

3 IQ Stream and Ensembles
=========================

3.1 Samples
-----------

One sample is accepted in every cycle in which ``iq_valid`` is high. It carries ``iq_i`` and
``iq_q`` (two's complement), the line index ``iq_line``, the firing parity ``iq_parity`` and the
final-firing flag ``iq_last``. The stream cannot be stalled.

Each ensemble of a line consists of N firings. Firing 0 carries parity 1, and the parity then
alternates, so firing k carries parity (k + 1) mod 2. Parity 0 means that the interval before the
firing was T1, and parity 1 that it was T2. Only the final firing carries ``iq_last`` = 1. The
beamformer interleaves the L lines of a group firing by firing: firing 0 of every line, then
firing 1 of every line, and so on, each firing as G consecutive gate samples, gate 0 first.

3.2 Firings and gates
---------------------

A firing is a maximal run of accepted samples with the same ``iq_line``, ``iq_parity`` and
``iq_last``. A firing starts at the first sample accepted after the block leaves reset or receives
its first configuration, and at every sample whose line, parity or last flag differs from those of
the previous accepted sample. Idle cycles inside a firing are allowed and change nothing. The gate
index of a sample is its position in the firing, starting at 0. Samples at position G and above
are discarded and mark the firing as long.

A flush does not end the firing in progress. Because the gate count restarts at every firing
boundary, a stream that is entered in mid-firing
(after a core reset, say) realigns at the next firing. The partial firing is short, and the
ensemble that contains it is reported invalid.

3.3 Slots and ensembles
-----------------------

The slot of a sample is ``iq_line`` modulo L. Each of the 16 slots has an open bit, a firing
count and an error bit, all cleared by the core reset and by a flush. At the first sample of a
firing of slot s:

1. If open(s) is clear, the firing is the first of a new ensemble: its index is 0 and error(s) is
   cleared. Otherwise its index is count(s) + 1.
2. The firing is final when ``iq_last`` is 1. A final firing has a sequence error when error(s) is
   set or its index differs from N - 1.
3. count(s) takes the index, and open(s) becomes the inverse of ``iq_last``.

At the first sample of any firing, the firing that ended just before it is checked first, with
its own slot and G. If it was not final and held fewer or more than G samples, the error bit of
its slot is set. Then the pending configuration may become active (section 8.2), and then steps
1 to 3 run with the configuration of the sample. The firing count saturates at 31. A flush clears
every open bit, so the next firing of every slot starts a new ensemble.

The first firing of an ensemble writes the state without using the read data. A final firing
reads the state, completes the sums and produces one result for each of its gates.

3.4 State address
-----------------

The state address of a sample is slot x G + gate. Because L x G is at most 1,024, the address fits
the 1,024 words of the state memory.

4 Arithmetic
============

Every value below is an integer. Signed values are two's complement. ``>>`` is an arithmetic shift
(floor division by a power of two), and ``wrap_b(v)`` is v reduced into the signed range of b bits.

4.1 Correlation
---------------

Let x = (xi, xq) be the sample and p = (pi, pq) the previous sample of the same gate in the
ensemble. The lag product x times the conjugate of p and the power of x are

::

    product_re = xi*pi + xq*pq              (29-bit signed)
    product_im = xq*pi - xi*pq              (28-bit signed)
    power      = xi*xi + xq*xq              (28-bit unsigned)

Each is rounded to 20 bits by ``rne8``, which divides by 256 and rounds half to even. The lag
products are then clipped to [-2^19, 2^19 - 1] (only -8192 in all four inputs reaches 2^19),
and the power is at most 2^19.

The state of a gate holds the previous sample, R0 (20-bit unsigned) and the complex sums R1
(lag T1) and R2 (lag T2), each component 20-bit signed. On the first firing of an ensemble the
state becomes p = x, R0 = rne8(power) and R1 = R2 = 0. On every later firing, the rounded product
is added to R1 when the parity is 0 and to R2 when it is 1, ``rne8(power)`` is added to R0, and p
becomes x.

Each lag component is updated by ``hold_add``::

    hold_add(s, d) = s                           if s = 2^19 - 1 or s = -2^19
                     clip(s + d, -2^19, 2^19 - 1) otherwise

so a component that reaches a rail keeps it until the end of the ensemble. R0 is updated by
``min(R0 + d, 2^20 - 1)``.

4.2 State word
--------------

The 128-bit state is packed as follows, and state macro k holds bits 32k + 31 to 32k.

=========  ==========  ================
Bits       Field       Format
=========  ==========  ================
13:0       p.i         14-bit signed
27:14      p.q         14-bit signed
47:28      R0          20-bit unsigned
67:48      R1.re       20-bit signed
87:68      R1.im       20-bit signed
107:88     R2.re       20-bit signed
127:108    R2.im       20-bit signed
=========  ==========  ================

4.3 Final firing
----------------

On the final firing the updated sums of the gate are passed on, and its state need not be
written. The result is invalid when any of R1.re, R1.im, R2.re and R2.im equals a rail, when R0
equals 2^20 - 1, or when the ensemble has a sequence error (section 3.3).

4.4 Phase extraction
--------------------

Each of R1 and R2 is converted into a 12-bit angle, in units of 2 pi / 4096, by the CORDIC below.
The angle accumulator z has 16 bits (2 pi = 65536) and X and Y have 22 bits.

1. X = re and Y = im, sign-extended. If X < 0, then X = -X, Y = -Y and z = 32768, else z = 0.
2. For i = 0 to 11: if Y >= 0, then X, Y, z = X + (Y >> i), Y - (X >> i), z + atan(i), else
   X, Y, z = X - (Y >> i), Y + (X >> i), z - atan(i). Both shifts use the values from before the
   step, and z wraps modulo 65536.
3. The angle is ``wrap_12((z + 8) >> 4)``, with z taken as unsigned.

==========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
i           0     1     2     3     4     5     6     7     8     9     10    11
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
atan(i)     8192  4836  2555  1297  651   326   163   81    41    20    10    5
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The table holds round(atan(2^-i) x 65536 / 2 pi). The angle of R1 is a1 and that of R2 is a2.

4.5 Unfolding
-------------

For the ratio m:n of the sample's configuration, with the wrap counts (k1, k2) of candidate j
from section 2.3::

    A       = a1 + a2                                           (13-bit signed)
    D       = n*a1 - m*a2                                       (17-bit signed)
    v(j)    = wrap_13((A*c + 4096*(k1 + k2)*c + 32768) >> 16)
    e(j)    = min(|D + 4096*(n*k1 - m*k2)| >> 2, 1023)

v(j) is the unfolded velocity, in units of pi / 4096 of phase advance per T0, and e(j) is the
consistency error of the candidate. A candidate j is enabled when j is below the candidate count
of the ratio.

4.6 Power
---------

The reported power is R0 bits 19 to 4. A result is below threshold when its power is less than
``threshold``. When the ensemble has a sequence error, the power is reported as 0, so such a
result depends on no state that its ensemble has not written.

5 Neighbor Vote
===============

5.1 Neighbors
-------------

The vote for gate g of line l uses eight neighbors: gates g - 1, g and g + 1 of lines l - 1 and
l - 2, and gates g - 2 and g - 3 of line l. A neighbor votes when every condition below holds.

- It exists: its line is at least 0, and its gate lies in 0 to G - 1.
- For a previous line, the line was complete (section 5.3) and the neighbor memory word of the
  gate holds a field tagged with that line (section 5.4).
- For the current line, the result two (for g - 2) or three (for g - 3) places earlier in the
  sequence of results has line l and gate g - 2 (or g - 3).
- Its vote bit is set.

The vote bit of a result is set when the result is neither invalid nor below threshold.

5.2 Score and selection
-----------------------

For every enabled candidate j, the disagreement count d(j) is the number of voting neighbors
whose velocity u satisfies ``|wrap_13(v(j) - u)| > tolerance``. The distance is circular, so
velocities on either side of the unambiguous range are close. The score is::

    score(j) = e(j) + weight * d(j)                             (12-bit unsigned)

The enabled candidate with the lowest score wins, and a tie goes to the lowest j. The decided
velocity is v of the winner. It is reported as 0 when the result is below threshold or has a
sequence error.

5.3 Complete lines
------------------

A line is complete when results for gates 0 to G - 1 of that line have entered the vote in order,
with no result of another line in between. The vote keeps the indices of the two most recently
completed lines. The record is cleared by the core reset and whenever a sample of a new
configuration generation enters the vote.

5.4 Neighbor memory
-------------------

Word g of the neighbor memory holds two 16-bit fields, the newer in bits 15 to 0 and the older in
bits 31 to 16. A field holds the decided velocity (bits 12 to 0), the vote bit (bit 13) and the
tag, line index bits 1 to 0 (bits 15 to 14). When gate g of a line is decided, word g is written
with the new field in the newer half and the previous newer field in the older half.

For line l - 1 (or l - 2), the field used is the newer one if its tag matches, else the older one
if its tag matches. Every read of line l sees the word as the last earlier line left it, except
after a short final firing (section 7). After a core reset the record is empty, so no field votes
until a full line has passed. Random memory content at power-up can therefore never reach an
output.

6 Results and Output Buffer
===========================

6.1 Result word
---------------

==========  ==============  ===================================================================
Bits        Field           Meaning
==========  ==============  ===================================================================
12:0        velocity        Decided velocity, 13-bit signed (0 below threshold)
28:13       power           R0 bits 19 to 4
29          first           The result is gate 0 of its line
30          below           Power below threshold
31          invalid         Saturated sum or sequence error
==========  ==============  ===================================================================

6.2 Output buffer
-----------------

Results are queued in a 512-word FIFO in ``u_outbuf`` and leave through an output stage of four
words (the output register and three skid places) on the valid/ready interface ``res_valid``,
``res_ready`` and ``res_data``. While ``res_ready`` is low the buffer holds 516 results before the
first is dropped. A word is transferred in every cycle in which ``res_valid`` and ``res_ready`` are
both high. ``res_valid`` is high whenever a result is waiting (after the latency of section 7 when
the buffer was empty), so a result leaves at every edge at which ``res_ready`` is high, however
briefly it is held.

The FIFO counts its free places as 512 minus the words written to the macro and not yet read
from it. A result is written when the buffer is not dropping and at least one place is free. When
a result finds no free place, the buffer starts dropping. It sets the sticky overflow bit, and
counts the line of that result in the dropped-line counter. While dropping:

- every result is discarded,
- every later line whose first result is discarded is counted too,
- at the last gate of a line (gate G - 1), if at least two places are free, a marker word is
  written in place of that result and dropping ends.

The marker word has velocity = (``iq_line`` of the line it is written for) + 1, power = the number
of lines counted since dropping began (at most 65,535), first = 0, below = 1 and invalid = 1. A
normal result that is below threshold has velocity 0, so a below-threshold word with a nonzero
velocity is a marker. A scan converter that receives a marker knows that every line up to and
including the named one is incomplete or missing, and that the next word with first = 1 starts a
later line.

7 Pipeline
==========

The table gives the cycle in which each step is done for a sample that is on the IQ pins in cycle
0. It is the contract between the units.

=======================================  =====  ===============================================
Step                                     Cycle  Unit
=======================================  =====  ===============================================
IQ pins registered                       1      ``cfe_iq_input``
Firing boundary, gate count, line mod k  1
Activation, slot state read and written  2
State address, sequence error            3
Sample to the correlator, state read     4      ``cfe_correlator``
State write, final sums                  9
Angles                                   20     ``cfe_cordic``
Candidate velocities and errors          24     ``cfe_unfold``
Neighbor word g + 3 read                 24     ``cfe_vote``
Vote compare, loop stages A and B        25-27
Result and neighbor word g written       28
First word on ``res_data``               32     ``cfe_output_buffer`` (empty FIFO)
=======================================  =====  ===============================================

The last use of a configuration bank is in the vote at cycle 27, well inside the 64 cycles that
section 8.2 allows.

The state word of an address is written 5 cycles after it is read. The next read of the same
address is a later firing of the same slot, at least L x G >= 16 cycles later, so every read sees
the write of the previous firing without forwarding. The neighbor word of gate g is read when
gate g - 3 enters the vote and written 7 cycles later for results back to back (one cycle more
for every idle cycle between the two gates). Words 0 to 2 are never read from the macro: shadow
registers keep what was written to them. The next read of a word belongs to a later line, at
least 9 cycles after the write when the earlier line had G >= 16 results.

A read of the macro or of a shadow register returns the word as the writes of earlier cycles
left it, and the word of gate g is written 4 cycles after gate g enters the vote. Words 0 and 1
are read as gate 0 enters and word 2 as gate 1 enters. The older field that is written is the
newer field of the word as the line read it, not as the memory holds it at the write.

A line that follows a final firing of fewer than 8 gates can therefore read words of that short
line before they are written. Let k be the number of results of the short line and i the number
of idle cycles between them and the next line. The next line sees the short line's word 0 only
when k + i is at least 5, words 1 and 2 when it is at least 6, and words 3 and above when it is
at least 8. Otherwise it sees the field that an earlier line left, uses it in place of the field
of section 5.4 and keeps it in the older half. For a next line l, the results can differ from
those of section 5.4 only when the tag of the short line equals that of line l - 1 or l - 2.

8 Configuration Transfer
========================

8.1 Apply
---------

Configuration fields are written over AHB into staging registers on ``hclk`` (section 9 of the
interface). Writing CONTROL with APPLY set checks the staging set and, when it is legal and no
transfer is pending, copies it into the holding register. AHB cannot write the holding register,
and ``hresetn`` alone does not clear it.

A transfer then moves the holding register and a flush flag into ``clk_cf`` by a four-phase
request and acknowledge. The ``hclk`` side raises the request with the data stable. The
``clk_cf`` side synchronizes it, copies the data into the pending copy, and raises the
acknowledge. The request falls after the acknowledge is seen, and the acknowledge falls after the
request is seen low. A transfer is pending from the apply until the acknowledge is seen low.

Each level of this handshake and of the status handshake (section 8.4) crosses a two-stage
synchronizer and is answered at the next edge of the receiving clock. At the rated clocks the
``clk_cf`` side answers between 1 and 1.5 ``hclk`` periods after the ``hclk`` edge that launched
the level, so its answer is always first sampled at the second ``hclk`` edge after that edge. The
time for which a transfer is pending therefore does not depend on the phase between the clocks.
It is given with the status lag in the Selenga-CFE Interface, section 2.

A transfer with the flush flag clears every open bit on arrival. Writing CONTROL with FLUSH set
starts such a transfer with the unchanged holding register.

A copy into the holding register stays owed to the core until the ``clk_cf`` side has captured
it. The owed flag, like the holding register, is cleared only while both resets are low together
(section 9.3). A transfer that ``hresetn`` alone cuts short is therefore sent again, with its flush
flag, when the bus reset ends, and the core always receives the latest holding register, once or,
when the cut came after its capture, twice.

8.2 Activation and generations
------------------------------

The pending copy becomes active at the first sample of a firing when every open bit is clear
(the first sample of an interleave group) and at least 64 cycles have passed since the previous
activation (a core reset forgets the previous activation). Two configuration banks hold the two
most recent active sets. At an activation the pending copy is written to the bank that is not in
use and the generation bit toggles. From there a generation bit travels with every sample, and
each unit takes its fields from the bank that the sample's bit selects, so that every result of a
group is computed with one configuration. A bank is rewritten only at the activation after next,
at least 64 cycles later, when no sample of its generation remains in the pipeline.

The record of complete lines (section 5.3) is cleared by an activation pulse, not by the
generation bit, which is the same again after two activations with no result between them. The
pulse is delayed 22 cycles from the slot stage (cycle 2 of section 7) to the vote entry (cycle
24), where it meets the first sample of the new generation. A pulse that meets no result is held
until the next result enters the vote.

8.3 Reload after a core reset
-----------------------------

The core holds no configuration after ``rst_cf_n``. When the core reset ends it requests a
transfer of the holding register, and the ``hclk`` side starts one as soon as it is idle. Samples
are discarded until a configuration is active, and the first sample after its arrival starts a
firing. An applied configuration therefore survives a core reset that lies apart from every bus
reset (section 9.3).

The holding register is reset to the default set of section 2.2 whenever ``rst_cf_n`` and
``hresetn`` are both low, at power-up and at any other time. A core reset asserted while the bus
is in reset therefore returns the applied set to the default. The reset is released through a
synchronizer on ``hclk``, two edges after the first of the two resets rises, and is bypassed in
scan mode.

8.4 Status
----------

A second four-phase handshake runs continuously from ``clk_cf`` to ``hclk`` and carries the
status: whether the core holds a configuration (active, or pending while none is active), the
sticky overflow bit, the sticky sequence-error bit and the dropped-line counter. The
sequence-error bit is set by every result with a sequence error, dropped ones included. The
dropped-line counter saturates at 65,535. At the rated clocks the ``clk_cf`` side samples a new
status word every 8 ``hclk`` periods, and the word reaches the ``hclk`` registers within 3 ``hclk``
periods of its sampling.

9 Clocks, Resets and Modes
==========================

9.1 Clocks
----------

``clk_cf`` runs at 100 MHz and ``hclk`` at 50 MHz, asynchronous to each other. Only the two
handshakes of section 8, the status and the resets cross between them.

The function holds for any ``hclk`` frequency up to 50 MHz, at any phase to ``clk_cf``. Both
handshakes are four-phase and synchronized in both directions, and each data word is captured
at least two periods of the receiving clock after it last changed. The status word is sampled
whole, and its overflow and sequence-error bits are sticky and its counter saturates, so a slower
``hclk`` loses no event and only sees the core later. Timing is closed with ``hclk`` at 50 MHz,
which covers every lower frequency, and a faster ``hclk`` is not supported. Below 50 MHz the time
for which a transfer is pending and the status lag (Selenga-CFE Interface, section 2) grow with
the ``hclk`` period.

9.2 Core reset
--------------

``rst_cf_n`` is asserted asynchronously. Its synchronizer ``cfe_reset_sync`` releases the core two
``clk_cf`` edges after it rises, which is where the core reset ends. While the core is in reset,
IQ samples are ignored, ``res_valid`` and ``bm_out_valid`` are low and the pass-through drops its
data. The reset clears the pipeline, the output buffer, the slots, the neighbor record, the
active and pending configuration, the status counters and the ``clk_cf`` side of both handshakes.
The memories keep their contents, which no output can then use. The minimum length is 4 ``clk_cf``
periods.

A pass-through beat on the pins in the first cycle after the core reset ends is carried. An IQ
sample in that cycle is discarded, because no configuration is active yet (section 8.3).

9.3 Bus reset
-------------

``hresetn`` is the AMBA reset, asserted asynchronously and released in step with ``hclk``. It is
used directly and timed as an AHB input. While it is low, ``ahb_hreadyout`` is high,
``ahb_hresp`` is OKAY, no transfer is accepted, and the ``hclk`` side of both handshakes is
cleared. The staging registers and the apply request are cleared synchronously, from the second
``hclk`` edge after ``hresetn`` falls until it rises, so that a copy into the holding register
that had already started finishes with the complete old or new set. The first transfer after
``hresetn`` rises is served normally. The minimum length is 4 ``hclk`` periods.

``rst_cf_n`` and ``hresetn`` are combined in one gate ahead of the ``hclk`` synchronizer of the
holding register reset (section 8.3), so the holding register and the owed flag are reset whenever
both pins are low at once, however briefly. At power-up both resets must be low together for at
least 4 ``hclk`` periods. At any other time the two resets must either overlap for at least 4
``hclk`` periods, which resets the holding register and the owed flag, or lie apart. To keep the
applied set, one reset must rise at least one ``hclk`` period (20 ns) before the other falls,
because the two paths to the gate are timed differently. ``rst_cf_n`` reaches it within its 10 ns
bound, and ``hresetn``, an AHB input, within the 11 ns that its 9 ns input budget leaves of the
``hclk`` period. The gate can therefore see the two edges up to 11 ns out of their order at the
pins, and closer edges can leave a short pulse there, which can reset the holding register or only
part of it.

9.4 Modes
---------

==========  ===========  =============  =============================================
Mode        ``scan_en``  ``scan_mode``  Use
==========  ===========  =============  =============================================
func        0            0              Normal operation
shift       1            1              Scan shift at 20 MHz on both clocks
==========  ===========  =============  =============================================

Scan is full scan on SG13G2 scan flip-flops in nine chains. Chains 0 to 7 are on ``clk_cf`` and
chain 8 is on ``hclk``. Clock gates pass the clock while ``scan_en`` is high, and ``scan_mode``
bypasses the reset synchronizers. Chains are stitched by placement inside one clock domain. Each
chain ends on the register of its clock nearest its ``scan_out`` pin, so that the block model
holds its output arc, and no chain ends on the first stage of a synchronizer.

10 Pass-through
===============

The B-mode bus (``bm_in_data``, ``bm_in_valid``, ``bm_in_tag``) passes through two ``clk_cf``
register stages and leaves on ``bm_out_*`` exactly two cycles later. Stage 1 is placed in the west
margin and stage 2 in the east margin. The valid bits are reset by the core reset, and the data
and tag registers load only with a valid beat, so they hold their last value in between. The bus
uses no configuration and is independent of the estimator.

11 Floorplan and Power
======================

11.1 Outline
------------

The block is a rectangle whose core height is 1.25 times its width. The core area is the area of
the standard cells after scan replacement and of the six macros, divided by the starting
utilization of 52%. The outline is computed from the synthesized netlist at RTL freeze and then
fixed.

==================================  =================  ===================
Macro                               Size (w x h, um)   Area (mm2)
==================================  =================  ===================
RM_IHPSG13_2P_1024x32_c2_bm_bist    685.49 x 385.37    0.2642 (four)
RM_IHPSG13_2P_512x32_c2_bm_bist     685.49 x 219.77    0.1507 (two)
==================================  =================  ===================

The six macros take 1.358 mm2. Two macros side by side take 1,371 um of the width. The rest is
shared by two side margins and a central channel of at least 60, 60 and 120 um, with halos of at
least 40 um around every macro.

The RTL was first frozen at commit b5f6728 with ``CANDIDATES`` = 8. The outline follows from
that netlist after scan replacement and the macros, and it is fixed from then on.

The RTL was frozen again at commit d291d5e with ``CANDIDATES`` = 9. With the candidate counts of
section 2.3, 8 supports 2:3 and 3:4 only, while the hand-off sheet lists 4:5 as the lowest highest
ratio over the accepted range, and case S1 of the plan review keeps it. 9 is the size nearest the
planned 32,000 cells that keeps 4:5. The outline did not move, so the row's floorplan and the macro
origins of section 11.2 stay as they were. The flow takes the core and the die as fixed settings,
and the added cells raise the utilization at floorplan from 52% to 52.36%.

The table gives the outline and both netlists after scan replacement, from the floorplan report
of the block flow (run 09 at 8 candidates, runs 12 and 13 at 9).

==================================  ===========================  ===========================
Quantity                            First freeze, 8 candidates   Second freeze, 9 candidates
==================================  ===========================  ===========================
Standard cells after scan           613,264 um2                  627,251 um2
Scan flip-flops                     5,630                        5,731
Macros                              1,357,969 um2                1,357,969 um2
Utilization at floorplan            51.99%                       52.36%
Core (w x h)                        1,741.44 x 2,177.28 um       same
Core height over width              1.2503                       same
Die (w x h)                         1,761.60 x 2,199.96 um       same
die_area_um2                        3,875,450                    same
Side margins (west and east)        123.36 um                    same
Central channel                     123.74 um                    same
North margin                        60.48 um                     same
==================================  ===========================  ===========================

The die adds a ring of 10.08 um on the west and east and 11.34 um on the south and north to the
core, so that the supply straps end inside the outline.

11.2 Macro rows
---------------

The macros are placed in three rows with a central vertical channel, in orientation R0 or MX
only. Their pins lie on one long edge, which faces the logic that uses them.

=====================  ==============  ==============  =========================================
Row, north to south    West            East            Pins face
=====================  ==============  ==============  =========================================
1                      ``u_state0``    ``u_state1``    South, into the correlator channel
2                      ``u_state2``    ``u_state3``    North, into the correlator channel
3                      ``u_neighbor``  ``u_outbuf``    North (vote) and south (output stage)
=====================  ==============  ==============  =========================================

The correlator sits in the channel between rows 1 and 2, where all four state macros present
their pins. The CORDICs and the unfolding search fill the band between rows 2 and 3, and the vote
sits against ``u_neighbor``. The output stage, the IQ input registers, the AHB registers and the
crossings sit along the south edge. The IQ pipeline runs north and the final sums run south in
the central channel.

The fixed outline gives these macro origins (lower left corner, in um from the die origin).

==============  ==================  ===========
Instance        Origin (x, y)       Orientation
==============  ==================  ===========
``u_state0``    133.44, 1,742.58    R0
``u_state1``    942.24, 1,742.58    R0
``u_state2``    133.44, 1,077.30    MX
``u_state3``    942.24, 1,077.30    MX
``u_neighbor``  133.44, 347.76      MX
``u_outbuf``    942.24, 347.76      R0
==============  ==================  ===========

11.3 Pins
---------

The pass-through pins sit on the west and east edges at the height of row 2, each ``bm_out`` pin
at the offset and on the layer of its ``bm_in`` twin. Every other pin is on the south edge,
grouped by interface, with ``clk_cf`` at the middle. The north edge has no pins. Signal routing
uses Metal2 to TopMetal1.

11.4 Power grid
---------------

The grid consists of Metal1 rails, Metal5 stripes over every macro that cross its Metal4 supply
pins, and TopMetal1 straps over the whole block, which are the block's supply pins. A band of
Metal5 tracks over row 2 is left free for the pass-through bus, which crosses the macros and the
central channel on Metal5. TopMetal2 belongs to the chip grid, and the static IR analysis feeds
the block at the assumed crossings of that grid. The chip grid is taken as horizontal TopMetal2
straps, 10 um wide at a 60 um pitch, as the pair draws them. In block coordinates the VSS straps
are centred at 10.5 um and the VDD straps at 40.5 um, plus multiples of the pitch, which gives
1,584 feed points on the TopMetal1 straps of each net. The static IR-drop limit of 3% per rail is
shared as 2.5% in the block and 0.5% in the top.

11.5 Antenna rule at the SRAM inputs
------------------------------------

Every SRAM input must meet the kit's antenna ratio of 200 with the SRAM's own wiring counted, so
the routed ratio of each input may reach only 200 less the input's ``ANTENNAMAXAREACAR`` in the
SRAM abstract (72 to 82 on Metal2 for ``A_ADDR[4]`` to ``A_ADDR[9]`` and ``B_ADDR[4]`` to
``B_ADDR[9]``). ``A_ADDR[2]``, ``A_ADDR[3]``, ``B_ADDR[2]``, ``B_ADDR[3]`` and their BIST twins
reach their gates only on Metal3, so their Metal2 inside the SRAM counts on any gate that a Metal2
link joins to them. Release 1.1 meets both rules by ECO 1 (section 15), and release 1.2 in its
flow (section 12.2).

12 Clock Tree
=============

``clk_cf`` enters at the middle of the south edge. A trunk of strong buffers on a non-default
rule runs up the central channel, and the tree below it feeds every register bank through its
clock gate and the twelve SRAM clock pins. Insertion delay must be at most 2.7 ns and skew, over
all sinks including the SRAM clock pins, at most 0.6 ns, both at the slow corner. SRAM clock pins
may be placed early inside that window, to relieve their read paths and input hold. The clock-pin
slew limit is 150 ps at the typical corner.

12.1 Releases 1.0 and 1.1
-------------------------

Synthesis gives one clock gate (``sg13g2_slgcp_1``) to each of the 86 enables. Each gate is copied
so that a copy drives at most five registers within 40 um, which gives 1,799 copies, about three
registers each; free registers hang on ``sg13g2_buf_4`` leaf buffers under the same rule. A
balanced tree of five levels with a branching of four (256 leaf drivers of up to eight sinks)
feeds the copies, the leaf buffers and the SRAM clock pins, and every subtree that comes more
than 0.3 ns early on placement estimates gets a ``sg13g2_buf_2`` at its input (1,148 in all).
Routed, the insertion delay is 2.511 ns and the skew 0.482 ns at slow; the clock network takes
12.8 mW of 58.8 mW on the workload.

12.2 Release 1.2
----------------

Release 1.2 keeps the synthesized netlist, outline, pins and macro placement of 1.1 and rebuilds
the clock structure and the repairs after it, to bring the clock network to at most 9.6 mW and
the block to at most 56.0 mW on the workload of 1.1, with the insertion delay at most 2.6 ns at
slow, 0.1 ns inside the limit. Its flow starts from the placed tie cells of the block flow, and
its settings are in ``flow/power1/config.mk``.

Clock gates
    A gate copy drives its registers directly, at most eight (the Liberty fanout limit) and at
    most 27 fF of estimated load: the registers' clock pins plus the minimum spanning wire over
    the group and the copy, within 60 um. Groups grow from a corner of each gate's placed
    registers by nearest neighbors while they stay within these bounds, which packs the
    scattered registers of an enable into 1,187 copies, where halving their box gave 1,712. No
    gate drives leaf buffers, since the extra stage costs 0.2 to 0.3 ns at slow under every gate.

Load after legalization
    The bound holds with the copy at its group's centre. Legalization pushes copies out of
    crowded places: one beside the east port registers moved 49 um, its load from its legalized
    place was 31.6 fF, and its registers read 155.7 ps at typical, over the 150 ps limit
    (run 24). So 150 ps lies near 30.4 fF. After detailed placement, every gate copy and leaf
    buffer whose load from its legalized place exceeds its bound by more than 5% (28.4 fF) has
    its registers halved along the longer side of their box, the second half on a copy of its
    own, and is legalized again (``flow/power1/gate_fit.py``): 99 copies in two rounds.

Leaf buffers
    Free registers hang on ``sg13g2_buf_4`` leaf buffers of at most eight registers and 60 fF
    within 60 um, which gives 39.

Tree
    The sinks of the tree are the gate copies, the leaf buffers and the twelve SRAM clock pins.
    The tree leaves drive at most eight sinks, and the branching of each level is the least
    product of factors up to eight, in rising order from the root, that holds every sink: the
    1,106 sinks of ``clk_cf`` give a root and levels of 4, 5 and 7 (140 leaf drivers), one level
    fewer than 1.1, and ``hclk`` a root over 5. Each buffer is placed at the centre of its
    children, and a centre that falls on a macro or inside its 40 um halo moves to the nearest
    point outside the halo, in the channel, so that legalization does not carry it away. It is
    then sized for its load at that place (``sg13g2_buf_4`` to 60 fF, ``sg13g2_buf_8`` to 120 fF,
    ``sg13g2_buf_16`` above). The trunk of two ``sg13g2_buf_16`` stages on double width and
    spacing is kept.

SRAM clocks
    The two clock pins of each SRAM hang on a ``sg13g2_buf_4`` tap of their own, placed beside
    them outside the halo, and the tap is a sink of the tree like a gate copy. On a tree leaf
    among distant gate copies the wire along the macro edge gave them 175 ps of slew at typical
    (run 21). The taps count in the skew, and padding lifts a tap only if it falls outside the
    window, which keeps the SRAM clocks early for their read paths and input hold.

Padding
    Skew is balanced on the clock arrivals of the routed and extracted block, never on placement
    estimates, which read 0.15 to 0.37 ns less skew than routing in every run of 1.0, nor on
    global routes, whose upper tree levels stray from the routed arrivals by up to 0.5 ns between
    branches (run 20). After detailed routing each level of the tree, from the root down to the
    gate copies, leaf buffers and SRAM taps, is read at slow on one timing snapshot, and a subtree
    whose latest sink is more than the window before the latest of its level gets as many
    ``sg13g2_buf_2`` buffers as close the gap, at 0.16 ns each, with the padding of its parents
    counted. The window is 0.45 ns, the 0.6 ns limit less a margin for the repair route and the
    corners. No saving is counted from padding until the routed skew allows it.

Repair order
    After the tree, on placement estimates: design repair, power recovery
    (``repair_timing -recover_power``) with ``scan_en`` and ``scan_mode`` held low, then setup
    repair with a margin of 0.4 ns (scan controls held low). Recovery leaves the reset tree, the
    drivers of the SRAM inputs and the delay cells alone. On the global routes: design repair,
    setup repair and hold repair to 0.1 ns with the slow and fast corners loaded; then each delay
    cell whose only load is an SRAM input moves to the first row outside that SRAM's halo, level
    with the pin, and design repair runs again. Hold repair places its unit-drive delay cells
    near the old driver, and two of them drove SRAM data inputs 0.2 to 0.5 mm away over the slew
    limit (runs 22 and 23). After detailed routing, on the extracted parasitics: padding, then
    each driver within 10% of a slew or capacitance limit takes the next drive strength of its
    family (a unit-drive buffer read 306 fF against 300 fF in run 24, where the global-route
    estimate had passed it), setup repair with a margin of 0.35 ns and hold repair to 0.10 ns,
    then a repair route of the changed nets, with the trunk routed again whole. The margin after
    routing covers the pair's flat timing, which read the vote loop inside a block 0.27 ns worse
    than the block's own sign-off in run 16; a hold margin of 0.05 ns left an SRAM data input at
    -0.010 ns at fast after the repair route in run 21. Hold is met by skew first and delay
    cells second.

Antennas
    The flow's antenna check and repair read each SRAM input's own ratio (section 11.5), by
    scaling the SRAM's gate areas in the session by (200 - own ratio) / 200, and reduce every
    standard-cell gate area by a margin of 5%, since the flow's checker read a ratio 0.5% below
    the kit's deck without its diode credit (run 20). Each of the 24 BIST
    address pins that reach their gate only on Metal3 gets a tie cell of its own, so that no
    Metal2 link joins it to another pin, and the final stage fails if such a pin shares its tie
    net. The functional ``ADDR[2]`` and ``ADDR[3]`` pins keep their drivers, and the antenna probe
    of the GDS judges them with the rest.

The targets of 1.2 are listed below.

=================================  =================  ================================
Figure of 1.2                      Target             Judged by
=================================  =================  ================================
Clock network power, workload      <= 9.6 mW          sign-off ``clock_power_mw``
Total power, workload              <= 56.0 mW         sign-off ``power_mw``
``clk_cf`` insertion delay, slow   <= 2.6 ns          ``flow/clock_report.tcl``
``clk_cf`` skew, slow              <= 0.6 ns          ``flow/clock_report.tcl``
Clock-pin slew, typical            <= 150 ps          sign-off, ``flow/power1/clock_slew.tcl``
Hold, slow and fast, SRAM inputs   >= 0               sign-off, ``flow/clock_report.tcl``
Pair flat timing, every endpoint   >= 0               ``flow/pair/flat_timing.tcl``
=================================  =================  ================================

13 Timing Budgets
=================

The budgets are at the slow corner (1.08 V, 125 C) with 5% OCV, 300 ps of setup uncertainty on
``clk_cf``, 600 ps on ``hclk`` and 50 ps of hold uncertainty. Hold is also met at the fast
corner.

=====================  ==========================================================================
Path                   Budget
=====================  ==========================================================================
SRAM read              7.55 ns clock to output (1024x32) leaves about 1.2 ns for wire and skew, so
                       the capture registers sit at the DOUT pins
SRAM input hold        1.00 ns on ADDR and up to 1.09 ns on DIN and BM at slow, about 0.42 ns at
                       fast, met by early SRAM clocks and delay cells together
Vote loop              Compare with gate g - 2, score, minimum and select in two cycles
Pass-through           West edge to stage 1, and stage 2 to east edge, under 1.5 ns each
IQ input               About 3.75 ns from the pin to the first register
``res_ready``          Only into the enables of the output registers
AHB                    No combinational path from an input to an output
=====================  ==========================================================================

=========================  ===================  ======================
Port group                 Input delay (ns)     Output delay (ns)
=========================  ===================  ======================
``bm_*``                   4.0                  4.0
``iq_*``                   5.5                  none
``res_*``                  5.0                  5.0
``ahb_*``, ``hresetn``     9.0 on ``hclk``      9.0 on ``hclk``
``scan_*`` (func)          50% of the period    50% of the period
every port (shift)         10.0                 10.0
=========================  ===================  ======================

``rst_cf_n`` is asynchronous and is bounded by a maximum delay to its synchronizer. The crossings
between ``clk_cf`` and ``hclk`` are bounded by maximum delays of at most 10 ns.

14 Compact Derivative
=====================

The compact derivative, planned as release 1.3 and not released, is the block at 60%
utilization, hardened as the level ``selenga_cfe_compact`` for a shorter row. It keeps what the chip's logic and the testbench see:
the RTL frozen at commit d291d5e with ``CANDIDATES`` = 9, the synthesized netlist of the block
flow, the ports with their edges and order, the twin rule of the pass-through, the pin layers,
the macro arrangement of section 11.2, the clock plan and repairs of release 1.2 (section 12.2)
and the workload of 1.1. The outline, the macro origins, the margins, the central channel, the
bands, the pin offsets and the grid are new, and placement, tree and routing follow from them.
The module, the GDS cell and the port names stay ``selenga_cfe``. Release 1.2 remains the macro
of the present row.

14.1 Outline
------------

The core is sized from the netlist of section 11.1. After scan replacement it holds 627,250.8 um2
of standard cells and 1,357,969.4 um2 of macros, and at 60% the core takes 3,308,700 um2. A
rectangle of this area whose height is 1.25 times its width is 1,626.95 um wide. The width is
rounded down to 3,389 sites of 0.48 um (1,626.72 um), and 1.25 times that width is rounded up to
538 rows of 3.78 um (2,033.64 um). The core height over width is then 1.2501 and the utilization
at floorplan 60.01%. The ring of section 11.1 gives a die of 1,646.88 x 2,056.32 um, or
3,386,512 um2, which meets the derivative's die goal of at most 3,390,000 um2.

The outline is compared with that of release 1.2 in the table below. The row area is the area of
the standard-cell rows left after the halos are cut, read from the floorplan database of each
level.

==================================  ===========================  ===========================
Quantity                            Release 1.2                  Release 1.3
==================================  ===========================  ===========================
Utilization at floorplan            52.36%                       60.01%
Core (w x h)                        1,741.44 x 2,177.28 um       1,626.72 x 2,033.64 um
Die (w x h)                         1,761.60 x 2,199.96 um       1,646.88 x 2,056.32 um
die_area_um2                        3,875,450                    3,386,512 (12.6% less)
Row of four instances               7,046 um                     6,588 um
Side margins (west and east)        123.36 um                    64.32 um
Central channel                     123.74 um                    127.10 um
Macro halo, short and long sides    40 and 40 um                 10 and 40 um
Row area                            1,891,969 um2                1,558,501 um2
==================================  ===========================  ===========================

At the final cell area of release 1.2 (754,516 um2, routed database of runs 25 and 26) the cells
fill 39.9% of the rows of 1.2 and would fill 48.4% of the rows of the derivative. The placement
density setting stays at 0.62.

14.2 Margins, channel and halos
-------------------------------

Two macros side by side take 1,370.98 um, which leaves 255.74 um of the core width for the two
margins and the channel. With the minimums of section 11.1 (60, 60 and 120 um) no core of this
arrangement can be narrower than 1,610.98 um, which would be 61.2% at the same aspect. The rule
of release 1.0, which gives a third of the spare width to each, would leave a channel of
85.82 um. The margins are therefore set to 64.32 um (134 sites) each, and the channel takes the
remaining 127.10 um.

The SRAM pins lie on one long edge only, so the short west and east sides of every macro take a
halo of 10 um, while the long edges keep 40 um. A halo of 40 um on every side would fail the
margins in two ways:

- A margin would keep only 24.00 um of rows beside a macro, which holds one ``sg13g2_sdfrbpq_1``
  (16.80 um) or one gate copy (8.16 um) per row. About 124 rows lie beside row 2 and its halos,
  against 137 stage registers and about 20 gate copies at each edge. The nearest-row rule of the
  pin stage would then push about 35 registers into the first correlator-channel row over the
  pin edge of ``u_state2``, up to about 780 um from their pins. A gate copy legalized 174 um
  from its registers would load about 31 fF, above the 28.4 fF bound of section 12.2.
- The TopMetal1 straps (2.2 um at a 39.36 um pitch from 13.6 um, with VDD half a pitch after
  VSS) would cross the west strip with a VSS strap only and the east strip with a VDD strap
  only. The macro grids reach TopMetal1 only through Metal5, so one Metal1 rail of about 325
  row segments on each side would float.

The row widths beside row 2 are given below for both halos. The 10 um figures are read from the
floorplan of the derivative, and the 40 um figures are cut on the same site grid.

==========================  ==============  ===========================
Strip beside row 2          Halo 40 um      Halo 10 um
==========================  ==============  ===========================
West margin                 24.00 um        54.24 um
Central channel             46.08 um        106.56 um
East margin                 24.48 um        54.72 um
Stage registers per row     1               3, or 2 and a gate copy
Straps crossing the strip   one net         both nets
==========================  ==============  ===========================

The grid stage (``flow/pdn.tcl``) stops when a row segment is crossed by the TopMetal1 straps of
one supply net only. On the floorplan of the derivative it reports "Row segments: 1194, 0
crossed by one supply net only".

14.3 Bands and macro origins
----------------------------

The bands are derived as in release 1.0. The north margin is 16 rows (60.48 um), and the spare
height below it (982.65 um) is shared 0.25, 0.45 and 0.30 in whole rows among the correlator
channel, the phase and vote band and the south band (241.92, 438.48 and 291.06 um in the
floorplan report). Each macro row is then moved down onto the row grid, so the bands measured
between macro edges are slightly wider, and the south band takes the rows left over. The table
gives the bands between the macro edges and the core edges.

==============================  ============  ============  ============
Band                            1.2 (um)      1.3 (um)      Change (um)
==============================  ============  ============  ============
North margin                    60.67         60.67         0
Correlator channel, rows 1-2    279.91        242.11        -37.80
Phase and vote band, rows 2-3   509.77        441.73        -68.04
South band, below row 3         336.42        298.62        -37.80
==============================  ============  ============  ============

The correlator channel still has the pins of all four state macros facing it, and the vote stays
against ``u_neighbor``. The south band holds the output stage, the IQ and AHB registers, the
crossings and the SRAM input cells of ``u_outbuf``. The placement of the first run is judged
against its placed density and congestion maps. The shares may move where those maps show a
reason, and any change is recorded with that reason.

The macro origins of the derivative (lower left corner, in um from the die origin) are listed
below.

==============  ==================  ===========
Instance        Origin (x, y)       Orientation
==============  ==================  ===========
``u_state0``    74.40, 1,598.94     R0
``u_state1``    886.56, 1,598.94    R0
``u_state2``    74.40, 971.46       MX
``u_state3``    886.56, 971.46      MX
``u_neighbor``  74.40, 309.96       MX
``u_outbuf``    886.56, 309.96      R0
==============  ==================  ===========

14.4 Pins
---------

The 179 south pins keep their layer (Metal4), their groups and their order from west to east
(AHB, IQ, ``hresetn``, ``hclk``, ``clk_cf``, ``rst_cf_n``, results, scan). Their centres span
421.76 um of the 1,626.72 um edge, from x = 547.04 to 968.80 um, with ``clk_cf`` at
x = 823.20 um, the middle of the edge on the track grid.

The 137 ``bm_in`` and 137 ``bm_out`` pins stay on Metal5 at the height of row 2, each ``bm_out``
pin at the offset of its ``bm_in`` twin. Their centres lie 1.26 um apart from y = 1,078.14 to
1,249.50 um, and the Metal5 band left free over row 2 runs from 1,072.04 to 1,255.60 um. The
stage registers (137 scan flip-flops at each edge), their gate copies and the port buffers are
placed in the margin strip beside row 2. The registers of each stage are spread evenly over a
block of rows centred on the pin band, one or two to a row, so that every row keeps room for
the port buffers, input diodes, hold delay and gate copies of its registers (section 14.9), and
no register lies more than 110 um from its pin. Each edge segment keeps its budget of 1.5 ns (section 13).

14.5 Power grid
---------------

The grid has the straps, pitches and feed-point rule of section 11.4 and is drawn by the same
scripts from the new outline. Each net has 41 TopMetal1 straps, the first VSS strap at
x = 23.68 um and the first VDD strap at x = 43.36 um. On the grid of the derivative floorplan
``flow/power_sources.py`` finds 1,394 feed points on VDD and 1,353 on VSS, against 1,584 per net
in 1.2, because the shorter core crosses fewer straps of the assumed chip grid. The TopMetal2
spacing rule is measured again in the pair of derivative instances.

14.6 Clock tree
---------------

The clock plan of section 12.2 is kept: gate copies by load and their fit after legalization,
the least-depth tree, the SRAM clock taps, padding on the routed arrivals and the repair order.
Insertion delay is held to at most 2.6 ns and skew to at most 0.6 ns at slow. The tree spans a
smaller die, so the insertion delay is expected to fall.

14.7 Targets
------------

The derivative must meet every locked limit of the block, every own check of release 1.2 and
the targets below. The floorplan and scan checks are held to the derivative's settings, and the
slew limit applies at the register and SRAM clock pins.

========================================  ==============================  ==================================
Figure of 1.3                             Target                          Judged by
========================================  ==============================  ==================================
Die area                                  <= 3,390,000 um2                sign-off ``die_area_um2``
Clock network power, workload of 1.1      <= 9.6 mW                       sign-off ``clock_power_mw``
Total power, workload of 1.1              <= 56.0 mW                      sign-off ``power_mw``
``clk_cf`` insertion delay, slow          <= 2.6 ns                       ``flow/clock_report.tcl``
``clk_cf`` skew, slow                     <= 0.6 ns                       ``flow/clock_report.tcl``
Clock slew, tree pins, corners and modes  <= 150 ps at typical            ``flow/power1/clock_slew.tcl``
Row segments crossed by one supply net    0                               ``flow/pdn.tcl``
Floorplan, pins and scan chains           no failure                      ``flow/check_floorplan.py``
Stage registers, distance from their pin  <= 110 um                       ``flow/compact/check_stages.py``
SRAM input hold, slow and fast            >= 0                            ``flow/clock_report.tcl``
Scan shift and four-state checks          pass                            ``tests/scan``, ``tests/xcheck``
Vote loop, after recovery and final       >= 0                            ``flow/vote_loop.tcl``
IR feed points                            match the grid                  ``flow/power_sources.py``
Antenna probe, block and pair             no marker                       ``flow/antenna_probe.py``
Liberty against the routed block          within 100 ps, three corners    ``flow/views/check_liberty.py``
Pair, bits joined by abutment             137 of 137, no added routing    ``flow/pair/check_abutment.py``
Pair, twins and TopMetal2 spacing         137 twins, rule met             ``flow/pair`` checks
Pair flat timing, every endpoint          >= 0, slow, fast, both modes    ``flow/pair/flat_timing.tcl``
========================================  ==============================  ==================================

14.8 Flow and sign-off
----------------------

The flow is ``flow/compact/`` (``config.mk`` and ``Makefile``). The stages of the block flow from
floorplan to tie cells run into ``build/selenga_cfe_compact/base/`` with the settings of
``flow/compact/config.mk``, and the stages of release 1.2 then run into
``build/selenga_cfe_compact/``, which holds the same final files as the build of 1.2. The block
is built by ``make compact`` and its views by ``make views-compact``. Every setting that the
derivative adds to a shared stage script defaults to the behaviour of releases 1.0 to 1.2, which
keep giving the same results.

The sign-off configuration is ``signoff/selenga_cfe_compact.toml``, with the locked limits in
``signoff/selenga_cfe_compact.limits.toml``. These are the block's limits with the derivative's
die goal in place of the fixed outline of the row. The [frozen] table starts from the final
database of 1.2 and keeps its ports, logic and pin order. The pair of two abutted derivative
instances is recorded as ``selenga_cfe_pair-compact``.

14.9 Settings from the first runs
---------------------------------

The first runs of the derivative (run records 28 to 37) changed the settings below from those of
release 1.2. Each answers a finding of the congestion map, the placed positions or the clock
figures of a run, and each is set in ``flow/compact/config.mk`` only.

=============================  ===================  ===============================================
Setting                        Value                Reason
=============================  ===================  ===============================================
``STAGE_ROW_FILL``             0.55                 Full strip rows pushed the port buffers and
                                                    gate copies above the pin band (run 29), and at
                                                    0.78 the hold delay of the ``bm_in`` inputs
                                                    followed them (run 34). The stage spreads over
                                                    78 rows, one or two registers to a row.
``STAGE_DISTANCE_LIMIT``       110 um               Two registers across a strip row and the
                                                    spread of the stage put a D pin up to about
                                                    100 um from its block pin.
``MAX_WIRE_LENGTH``            900 um               At 600 um the repair after the tree split each
                                                    760 to 790 um bus run again into the bands above
                                                    and below row 2 (run 28).
``GRT_ADJUSTMENTS``            TopMetal1 0.0        Nets between bands cross the SRAM rows on
                                                    TopMetal1 alone, which had one derated track a
                                                    gcell there (run 32).
``CLOCK_ROUTING_LAYERS``       Metal4 to TopMetal1  The global route detoured the tree around the
                                                    SRAM rows on Metal2 and Metal3 (4.50 ns of
                                                    insertion at slow against 2.09 ns with both
                                                    settings).
``GRT_REPAIR_REROUTE``         full                 The incremental route after the repairs did not
                                                    settle within 45 minutes (runs 30 and 33).
``GRT_REGION_ADJUSTMENTS``     Metal2 and Metal3    The margin strips beside row 2 held 19 of 29
                               0.3 in the strips    congested gcells after the repairs (run 33).
                                                    The setting was meant to leave Metal2 and
                                                    Metal3 more tracks there, but a region
                                                    adjustment takes capacity away: Metal2 loses
                                                    more, and on 111 gcell edges of Metal3 whose
                                                    capacity was already 0 it underflows to 65,533
                                                    tracks (GRT-0113), so the global route sees no
                                                    limit on Metal3 there (probe of run 38). Run
                                                    35 was routed with it, and it is an open item.
``HELD_NETS_STRICT``           1                    Held nets and cells are found as database
                                                    objects, and a name that matches none stops the
                                                    stage (design review, case R3).
``SCAN_CHAIN_ORDER``           empty                Stitched by the derivative's own placement,
                                                    5,311 registers take another scan input than
                                                    in 1.2, and the [frozen] logic of the sign-off
                                                    fails (run 35). Set to the chain list of 1.2,
                                                    the chains keep its order, but the clock did
                                                    not close (runs 37 and 38, run record 37): the
                                                    global route's overflow iterations over the
                                                    SRAM rows detour the tree. It stays empty.
``SCAN_ORDER_BEFORE_PLACE``    1                    With a chain list the chains are stitched
                                                    before global placement (run 38) or after it
                                                    (0, run 42). Read only with a chain list.
``CLOCK_BAND_SPLIT``           0                    At 1 the root drives one subtree for each band
                                                    between the SRAM rows, so that no tree net
                                                    below it spans a row (run 41); at 0 the tree
                                                    of 1.2. It stays 0 with the derivative's own
                                                    chain order.
=============================  ===================  ===============================================

15 Releases
===========

Release 1.1 is release 1.0 with ECO 1, built by ``make eco1`` from the routed database of 1.0.
Release 1.2 rebuilds the clock structure and the repairs after it from the placed tie cells of
the block flow, on the same synthesized netlist, outline, pins and macro placement
(section 12.2). The compact derivative of section 14, planned as release 1.3, is built from the
same netlist on a smaller outline and is not released. Release 1.4 repairs two faults of the RTL
of releases 1.0 to 1.2 and is laid out anew by the flow of 1.2. The table lists the releases.

=======  ==========  ==================================================================
Release  Commit      Content
=======  ==========  ==================================================================
1.0      84a4acf     The block at ``CANDIDATES`` = 9, signed off
1.1      bf92de5     ECO 1: a Metal5 jumper beside each of 13 SRAM address inputs on
                     seven nets, and a Metal3 link in place of a Metal2 link on the tie
                     net of the BIST address pins, so that every SRAM input meets the
                     rule of section 11.5. No cell, port, pin or placement changes.
1.2      4513916     Clock power recovery, signed off: gate copies bounded by load and
                     held to it after legalization, a tree of one level fewer, SRAM
                     clock taps, padding on routed arrivals, and repairs in the order
                     of section 12.2, with tie cells of their own for the
                     Metal3-gated BIST address pins. Same ports, pins, pin order,
                     outline and logic as 1.1.
1.3      none        Compact derivative ``selenga_cfe_compact`` at 60% utilization:
                     die of 1,646.88 x 2,056.32 um, margins of 64.32 um, side halos of
                     10 um, new bands, pin offsets and grid, with the netlist, ports,
                     pin order and clock plan of 1.2. Not released.
1.4      29bba4f     RTL repair: the record of complete lines is cleared at every
                     activation (section 8.2), and HOLD_LOW and HOLD_HIGH read the
                     applied set in the transfer that follows the APPLY. Laid out
                     anew by the flow of 1.2 on the same outline, ports, pins and pin
                     order. Signed off.
=======  ==========  ==================================================================

Releases 1.0 to 1.2 keep both faults. With them, two activations with no result between them
leave the record of complete lines uncleared, so lines decided under an earlier configuration
can vote, and a read of HOLD_LOW in the transfer right after an APPLY returns the old holding
register.

An ECO starts from the final database of the release before it, which ``make`` rebuilds from
that release's RTL, constraints and flow stages, and is signed off in a configuration of its own
with the block's locked limits and a [frozen] table against that database. Release 1.2 is built
by ``make power1`` into ``build/selenga_cfe_power1`` and signed off in
``signoff/selenga_cfe_power1.toml``, whose [frozen] table holds the ports, pins, pin order,
outline and logic of the final database of 1.1. Release 1.4 applies ``eco/fix1_rtl.patch`` to a
copy of the RTL in ``build/selenga_cfe_fix1_rtl``, is built by ``make fix1`` through the block
flow to its tie cells (``build/selenga_cfe_fix1_base``) and the stages of 1.2 into
``build/selenga_cfe_fix1``, and is signed off in ``signoff/selenga_cfe_fix1.toml``, whose
[frozen] table holds the ports, pins, pin order and outline of the final database of 1.2. Its one
setting of its own, ``ECO_INPUT_HOLD_EXTRA`` = 0.10, repairs the hold of the ``bm_in`` inputs in
the routed stage with their minimum input delay lowered by 0.10 ns. The pair's flat timing
references the port budgets to the mean clock arrival of both copies and read 0.06 ns less hold
at those inputs than the block's own sign-off (run 45).
