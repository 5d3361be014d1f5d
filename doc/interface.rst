..  ---------------------------------------------------------------------------
..  interface.rst
..  Ports, registers and access rules of Selenga-CFE
..  ---------------------------------------------------------------------------

=====================
Selenga-CFE Interface
=====================

1 Ports
=======

Every port except the pass-through bus is on the south edge of the macro, and the north edge
carries no pins. The budgets are those of the specification, counted from the mean clock arrival
at the registers.

1.1 Pass-through
----------------

The bus enters on the west edge and leaves on the east edge. Each ``bm_out`` bit lies at the same
offset and on the same layer as its ``bm_in`` twin, so that abutted instances connect without
routing.

================  =====  =========  ====  ==========================================
Port              Width  Direction  Edge  Function
================  =====  =========  ====  ==========================================
``bm_in_data``    128    in         West  B-mode envelope data
``bm_in_valid``   1      in         West  Beat valid
``bm_in_tag``     8      in         West  Beat tag
``bm_out_data``   128    out        East  ``bm_in_data`` two ``clk_cf`` cycles later
``bm_out_valid``  1      out        East  ``bm_in_valid`` two cycles later
``bm_out_tag``    8      out        East  ``bm_in_tag`` two cycles later
================  =====  =========  ====  ==========================================

A beat with ``bm_in_valid`` high at edge k leaves with ``bm_out_valid`` high after edge k + 2.
Data and tag are captured only with a valid beat, so they hold their last value while
``bm_out_valid`` is low. While the core is in reset, beats are dropped, and the outputs read 0
after the reset.

1.2 IQ input
------------

==============  =====  =========  ===================================================
Port            Width  Direction  Function
==============  =====  =========  ===================================================
``iq_valid``    1      in         A sample is present in this cycle
``iq_i``        14     in         In-phase component, two's complement
``iq_q``        14     in         Quadrature component, two's complement
``iq_line``     8      in         Line index
``iq_parity``   1      in         Firing parity (0: interval T1 before the firing)
``iq_last``     1      in         Final firing of the ensemble
==============  =====  =========  ===================================================

The stream is valid-only and is never stalled. The rules for firings, gates and ensembles are in
section 3 of the Selenga-CFE Specification.

1.3 Results
-----------

=============  =====  =========  ==================================================
Port           Width  Direction  Function
=============  =====  =========  ==================================================
``res_valid``  1      out        ``res_data`` holds a result
``res_data``   32     out        Result word (section 3)
``res_ready``  1      in         The scan converter takes the word in this cycle
=============  =====  =========  ==================================================

A word is transferred at every edge at which ``res_valid`` and ``res_ready`` are both high.
While ``res_valid`` is high and ``res_ready`` low, ``res_data`` holds. ``res_ready`` reaches only
the enables of the output registers.

1.4 AHB-Lite slave
------------------

=================  =====  =========  ============================================
Port               Width  Direction  Function
=================  =====  =========  ============================================
``ahb_hsel``       1      in         Slave select
``ahb_haddr``      8      in         Byte address (bits 1 to 0 are ignored)
``ahb_htrans``     2      in         Transfer type (NONSEQ and SEQ are transfers)
``ahb_hwrite``     1      in         Write
``ahb_hsize``      3      in         Size, word (010) only
``ahb_hwdata``     32     in         Write data
``ahb_hready``     1      in         Previous transfer complete
``ahb_hreadyout``  1      out        This slave's transfer complete
``ahb_hresp``      1      out        ERROR when 1
``ahb_hrdata``     32     out        Read data
=================  =====  =========  ============================================

1.5 Clocks, resets and scan
---------------------------

===============  =====  =========  ===================================================
Port             Width  Direction  Function
===============  =====  =========  ===================================================
``clk_cf``       1      in         Core clock, 100 MHz
``hclk``         1      in         Bus clock, 50 MHz, asynchronous to ``clk_cf``
``rst_cf_n``     1      in         Core reset, active low, asynchronous
``hresetn``      1      in         Bus reset, active low, released in step with ``hclk``
``scan_en``      1      in         Scan shift enable
``scan_mode``    1      in         Scan mode, bypasses the reset synchronizers
``scan_in``      9      in         Chain inputs (chains 0 to 7 on ``clk_cf``, 8 on ``hclk``)
``scan_out``     9      out        Chain outputs
===============  =====  =========  ===================================================

2 Registers
===========

The registers are on ``hclk``. All accesses are 32-bit words. Unused bits read 0, writes keep
only the bits of the field, and writes to read-only or unmapped addresses are ignored with an
OKAY response. Unmapped addresses read 0.

======  =============  ======  =========================================================
Offset  Register       Access  Fields
======  =============  ======  =========================================================
0x00    ID             RO      [31:16] 0x5CFE, [15:8] version 0x01, [7:0] ``CANDIDATES``
0x04    CONTROL        RW      [0] APPLY, [1] FLUSH
0x08    RATIO          RW      [2:0] stagger ratio code
0x0C    ENSEMBLE       RW      [4:0] firings per ensemble
0x10    GATES          RW      [9:0] gates per line
0x14    LINES          RW      [4:0] lines per interleave group
0x18    THRESHOLD      RW      [15:0] power threshold
0x1C    TOLERANCE      RW      [11:0] vote tolerance
0x20    WEIGHT         RW      [7:0] vote weight
0x24    STATUS         RO      [0] transfer pending, [1] configured, [2] overflow, [3] sequence error
0x28    DROPPED        RO      [15:0] dropped-line counter
0x2C    HOLD_LOW       RO      Holding register, configuration bits 31 to 0
0x30    HOLD_HIGH      RO      [26:0] holding register, configuration bits 58 to 32
======  =============  ======  =========================================================

RATIO to WEIGHT are the staging registers. Their reset values are the default set of section 2.2
of the specification. They are cleared by ``hresetn`` as section 9.3 of the specification
describes.

Writing CONTROL with APPLY set applies the staging set (section 8.1 of the specification).
Writing FLUSH set starts a transfer that carries the flush flag and the unchanged holding
register. FLUSH reads 0. A write with both bits set applies and flushes in one transfer.

STATUS bit 0 is set while a transfer is pending, and CONTROL bit 0 (APPLY) reads the same bit.
Besides an apply or a flush, the reload that the core requests after ``rst_cf_n`` and the re-send
of a transfer that ``hresetn`` cut short are pending transfers too, and an APPLY or FLUSH gets
ERROR while any of them is pending. At the rated clocks the transfer of an apply or a flush is
pending for 8 ``hclk`` periods at any phase between the clocks, counted from the end of the wait
state of the CONTROL write. A read whose address phase ends up to 7 ``hclk`` periods after the
write completes therefore returns bit 0 set, and a later read returns it clear. The reload is
pending from at most 5 ``hclk`` periods after ``rst_cf_n`` rises until it has completed.

STATUS bit 1 is set while the core holds a configuration, active or pending, so it reads 1 as
soon as a set has landed in the core and before that set becomes active. Bits 2 and 3 and DROPPED
are the core's sticky overflow and sequence-error bits and dropped-line counter, cleared only by
``rst_cf_n``. Bits 1 to 3 and DROPPED reach STATUS through the status handshake, and at the rated
clocks a read returns a change in the core at most 12 ``hclk`` periods after it (the status lag).
While the core is in reset, STATUS bits 1 to 3 and DROPPED keep their values from before the
reset, and show the cleared core within the status lag after the reset ends.

The configuration vector of HOLD_LOW and HOLD_HIGH is packed as follows:

=========  ===========
Bits       Field
=========  ===========
2:0        ratio
7:3        ensemble
17:8       gates
22:18      lines
38:23      threshold
50:39      tolerance
58:51      weight
=========  ===========

3 Result Word
=============

==========  ==============  ===================================================================
Bits        Field           Meaning
==========  ==============  ===================================================================
12:0        velocity        Decided velocity (0 below threshold), or line + 1 in a marker
28:13       power           R0 bits 19 to 4, or the lines counted in a marker
29          first           Gate 0 of its line (0 in a marker)
30          below           Power below threshold (1 in a marker)
31          invalid         Saturated sum or sequence error (1 in a marker)
==========  ==============  ===================================================================

4 AHB Transfers
===============

A transfer is accepted at an edge at which ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are high and ``hresetn`` is high. Every AHB output comes from a register, and no AHB input
reaches an AHB output in the same cycle.

============  ===============================================================================
Transfer      Data phase
============  ===============================================================================
Read          No wait state. ``ahb_hrdata`` is registered at the end of the address phase.
Write, OKAY   One wait state, in which ``ahb_hwdata`` is checked and the write is committed.
Write, ERROR  One wait state, then two cycles of ERROR (``ahb_hreadyout`` 0, then 1).
============  ===============================================================================

A transfer gets ERROR, and changes nothing, in these cases:

- ``ahb_hsize`` is not a word (a read then gets the wait state and the ERROR cycles too),
- a RATIO write whose bits 2 to 0 give code 5 to 7, or a ratio whose candidate count exceeds
  ``CANDIDATES`` (higher bits are ignored),
- a CONTROL write with APPLY or FLUSH set while a transfer is pending, including a reload or a
  re-send (section 2),
- a CONTROL write with APPLY set while the staging set is not legal (section 2.2 of the
  specification).

5 Requests That Meet
====================

The table gives the outcome wherever two requests can meet on one register, memory word or
resource.

=========================================  ==================================================
Case                                       Outcome
=========================================  ==================================================
APPLY or FLUSH while a transfer is         ERROR. Nothing changes. The pending transfer,
pending                                    which can be a reload or a re-send, completes
                                           with the set it carries.
Staging writes while a transfer is         Allowed. They change the staging registers only,
pending                                    and a later apply takes them.
``hresetn`` while a transfer is pending    The holding register keeps the complete old or
                                           new set. A transfer that the reset cut short is
                                           sent again, with its flush flag, when ``hresetn``
                                           rises, so the core receives the holding register,
                                           possibly twice.
``rst_cf_n`` while a transfer is pending   The core requests a reload. The pending transfer
                                           or a new one delivers the holding register.
Apply arriving while an earlier set is     The newer set replaces the pending copy. Only the
pending in the core                        newer one becomes active.
Reload request and APPLY together          When the APPLY commits before the reload
                                           request reaches ``hclk``, one transfer serves
                                           both, with the holding register as it is when
                                           the transfer starts. A later APPLY gets ERROR
                                           until the reload has completed.
State word read and written                A read and a write of one word are at least 16
                                           cycles apart, so every read returns the write of
                                           the previous firing. Reads and writes of
                                           different words in one cycle are independent.
Neighbor word read and written             Word g is read before gate g - 1 is scored and
                                           written after gate g is decided. The next read of
                                           word g belongs to a later line, at least 16 cycles
                                           later.
Output FIFO full                           The result is discarded and the buffer drops until
                                           a marker can be written at the last gate of a
                                           line (section 6.2 of the specification).
Result and ``res_ready`` low               ``res_data`` holds until taken.
=========================================  ==================================================
