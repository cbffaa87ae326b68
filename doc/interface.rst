=======================
Snowbell-MAC interfaces
=======================

This document gives what is seen at the ports and registers of ``snowbell``
and of its partition ``carrier``. The clocks, resets and buffer rules behind
them are described in ``plan.rst``.

Conventions
===========

Byte 0 of every stream is in bits [7:0] of its bus, byte *i* in bits
[8*i+7:8*i]. A short beat or line holds its bytes from byte 0 up, and the
``*_bytes`` field gives the number of valid bytes minus one. The unused bytes
of a line, a segment beat or a CE are 0. Ingress bytes above ``in{k}_bytes``
are ignored.

Every port is synchronous to one clock, named in the tables. ``d2`` and
``d4`` rise on ``clk_core`` rising edges in the phase set by ``div_sync``, so
a neighbour clocked from the same PLL and ``div_sync`` sees the same edges. A
transfer happens at a rising edge of the port's clock. While the domain behind
a port is in reset, its valid, ready, acknowledge and credit outputs are held
low. After ``rst_n`` falls they are low from the next ``clk_core`` rising edge
on, in the ``d2`` and ``d4`` domains as well.

Top-level ports
===============

Clock, reset and test
---------------------

==============  ====  =====  ======  ========================================
Port            Dir   Width  Clock   Meaning
==============  ====  =====  ======  ========================================
``clk_core``    in    1              core clock, 983.04 MHz
``div_sync``    in    1      core    one-cycle pulse at a neighbours' ``d4``
                                     rising edge
``rst_n``       in    1              reset of ``core``, ``d2`` and ``d4``,
                                     active low, asynchronous assertion
``scan_en``     in    1              scan shift enable, 0 in ``func``
``test_mode``   in    1              bypasses the dividers, 0 in ``func``
``scan_in``     in    20     shift   chain inputs, [4k+3:4k] carrier k,
                                     [19:16] top
``scan_out``    out   20     shift   chain outputs, same order
==============  ====  =====  ======  ========================================

Ingress, per carrier k (0 to 3)
-------------------------------

=================  ====  =====  =====  ======================================
Port               Dir   Width  Clock  Meaning
=================  ====  =====  =====  ======================================
``in{k}_data``     in    64     d4     TB bytes
``in{k}_valid``    in    1      d4     beat present
``in{k}_first``    in    1      d4     first beat of a TB
``in{k}_last``     in    1      d4     last beat of a TB
``in{k}_bytes``    in    3      d4     valid bytes of the beat minus one
``in{k}_harq``     in    4      d4     HARQ process, read with ``first``
``in{k}_ndi``      in    1      d4     new data indicator, read with
                                       ``first``
``in{k}_slot``     in    16     d4     slot of the PDSCH, read with
                                       ``first``
``in{k}_ready``    out   1      d4     beat taken when valid and ready
=================  ====  =====  =====  ======================================

CE and segment, per carrier k
-----------------------------

=================  ====  =====  =====  ======================================
Port               Dir   Width  Clock  Meaning
=================  ====  =====  =====  ======================================
``ce{k}_valid``    out   1      d2     one CE per cycle that it is high
``ce{k}_type``     out   3      d2     CE type (table below)
``ce{k}_data``     out   32     d2     CE payload, unused bytes 0
``ce{k}_slot``     out   16     d2     slot of the TB that carried the CE
``seg{k}_valid``   out   1      d2     beat present
``seg{k}_first``   out   1      d2     first beat of a PDU
``seg{k}_last``    out   1      d2     last beat of a PDU
``seg{k}_data``    out   32     d2     RLC PDU bytes, RLC header included
``seg{k}_bytes``   out   2      d2     valid bytes of the beat minus one
``seg{k}_lcid``    out   6      d2     LCID of the PDU
=================  ====  =====  =====  ======================================

Egress
------

===============  ====  =====  =====  ========================================
Port             Dir   Width  Clock  Meaning
===============  ====  =====  =====  ========================================
``eg_valid``     out   1      d2     line present
``eg_first``     out   1      d2     first line of a PDU
``eg_last``      out   1      d2     last line of a PDU
``eg_data``      out   128    d2     PDCP PDU bytes, PDCP header included
``eg_bytes``     out   4      d2     valid bytes of the line minus one
``eg_bearer``    out   4      d2     bearer
``eg_count``     out   32     d2     COUNT of the PDU
``eg_length``    out   14     d2     PDU length in bytes, on every line
``eg_credit``    in    1      d2     one credit (one line) per cycle high
===============  ====  =====  =====  ========================================

APB
---

=================  ====  =====  =====  ======================================
Port               Dir   Width  Clock  Meaning
=================  ====  =====  =====  ======================================
``pclk``           in    1             APB clock, 100 MHz, asynchronous
``presetn``        in    1             APB reset, active low
``apb_paddr``      in    12     pclk   byte address, word aligned
``apb_psel``       in    1      pclk
``apb_penable``    in    1      pclk
``apb_pwrite``     in    1      pclk
``apb_pwdata``     in    32     pclk
``apb_prdata``     out   32     pclk   read data, 0 for writes and errors
``apb_pready``     out   1      pclk
``apb_pslverr``    out   1      pclk
=================  ====  =====  =====  ======================================

Port timing
-----------

Delays count from the mean clock arrival at the registers behind the port.
Every minimum (hold) delay is 0 ns. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

===========================================  ======  ==========  ===========
Ports                                        Clock   Input (ns)  Output (ns)
===========================================  ======  ==========  ===========
``in{k}_*``                                  d4      1.8
``in{k}_ready``                              d4                  1.9
``ce{k}_*``, ``seg{k}_*``                    d2                  0.9
``eg_*``                                     d2                  1.0
``eg_credit``                                d2      0.9
``apb_*``                                    pclk    4.0         4.5
``div_sync``                                 core    0.45
``scan_en``, ``test_mode``                   core    0.1
``scan_in``, ``scan_out`` (func)             core    0.45        0.45
every port, shift mode                       10 ns   3.0         3.0
===========================================  ======  ==========  ===========

``rst_n`` and ``presetn`` are asynchronous. Each is bounded with
``set_max_delay`` of 1.0 ns from the port to every reset synchronizer, so all
synchronizers see a rising edge within one ``core`` period. The requirements
give no figure for the core-clocked ports. ``div_sync`` is registered by
``top_clocks`` right at its pin. ``scan_en`` and ``test_mode`` run unregistered
to every partition, so their 0.1 ns leaves the top 0.45 ns to reach the end
partitions' 0.55 ns budget. The scan ports sit under their partition, and
0.45 ns leaves 0.1 ns for the strip's buffer.

Ingress protocol
================

A beat transfers at a ``d4`` rising edge at which ``in{k}_valid`` and
``in{k}_ready`` are both 1. Once ``in{k}_valid`` is high, the beat and its
sideband must not change until the beat is taken. ``in{k}_ready`` is a
register and does not depend on ``in{k}_valid``. At full rate it stays high,
and one beat is taken per ``d4`` cycle.

A TB is a run of beats from one with ``in{k}_first`` to one with
``in{k}_last``. A one-beat TB has both. Every beat but the last must hold
8 bytes (``in{k}_bytes`` = 7). A short beat elsewhere is not supported (one
with an odd number of bytes ends the TB in the parser). ``in{k}_harq``,
``in{k}_ndi`` and ``in{k}_slot`` are read from the first beat only.

HARQ duplicates
---------------

For each of the 16 HARQ processes the partition keeps the NDI of the last TB
it took and a delivered flag, both cleared by ``rst_n``. A TB whose process is
delivered and whose NDI equals the stored NDI is a retransmission of data
already decoded. It is taken as usual, dropped whole, and counted in
``TB_DUP_COUNT``. Any other TB stores its NDI and sets the flag at its first
beat.

MAC parsing
-----------

A TB holds MAC subPDUs with DL-SCH subheaders as in TS 38.321, section 6.1.2,
Table 6.2.1-1:

===========================  ================================================
LCID                         Handling
===========================  ================================================
1 to ``LOGICAL_CHANNELS``    MAC SDU, if ``LCH_CFG`` of the LCID is enabled
                             with RLC mode 0, 1 or 2 (see RLC and PDCP). With
                             L = 0 it is skipped and counted nowhere
0 to 32 otherwise            skipped by its L field, ``UNKNOWN_COUNT`` + 1
33                           skipped by its two eLCID bytes and L field,
                             ``UNKNOWN_COUNT`` + 1
34                           decoded by its eLCID byte (see below),
                             ``UNKNOWN_COUNT`` + 1
35 to 46 (reserved)          the rest of the TB is ignored,
                             ``UNKNOWN_COUNT`` + 1
47 to 56                     skipped, by fixed size (47, 48, 51, 52: 2 bytes,
                             49: 3, 56: 1) or by L field (50, 53, 54, 55)
57 to 61                     CE to the CE port, ``CE_COUNT`` + 1
62                           skipped (6 bytes)
63                           padding, the rest of the TB is ignored
===========================  ================================================

The one-octet eLCID after LCID 34 follows Table 6.2.1-1b of TS 38.321,
Release 16. None of its MAC CEs is extracted, so the subPDU is skipped:

===========================  ================================================
eLCID                        Skipped by
===========================  ================================================
0 to 244 (reserved)          nothing: the rest of the TB is ignored
245, 248, 249, 250, 253      L field
246, 247                     fixed size, 3 bytes
251                          fixed size, 1 byte
252, 255                     fixed size, 2 bytes
254                          fixed size, 4 bytes
===========================  ================================================

For example, ``0x22 0xFC`` followed by two bytes is an Absolute Timing
Advance Command of four bytes in all, and the subheader after it starts on
the fifth byte.

A subPDU cut off by the end of its TB is handled as far as it goes. A
cut-off subheader produces no output. ``UNKNOWN_COUNT`` is counted from the
LCID byte alone, so a cut-off subheader of an LCID that the count covers
(LCID 0, an LCID that is disabled, above ``LOGICAL_CHANNELS`` or in RLC mode
3, and eLCIDs 33 and 34) adds one, as a whole one would. A cut-off CE is
neither sent nor counted. A cut-off MAC SDU bound for the line port is
completed with zero bytes up to the length in its L field, so the top still
gets the lines that its length promised. Whether it holds the PDCP header is
judged from its L field, so a data PDU cut inside its PDCP header stays on the
line port, and the header bits that are missing are 0. One bound for the
segment port, or cut off before its first PDCP byte, leaves on the segment
port and ends with the TB's last byte. Counters treat a cut-off SDU like a
whole one. An SDU of which no byte is in the TB is neither sent nor counted.

CE port
=======

Each CE is one cycle of ``ce{k}_valid``. CEs of one carrier leave in the order
of their TBs and within a TB in subheader order. The port has no flow
control, so the receiver must take every beat.

======  =====  ==============================  ==========================
Type    LCID   CE                              ``ce{k}_data``
======  =====  ==============================  ==========================
0       61     timing advance command          [7:0]
1       60     DRX command                     0
2       59     long DRX command                0
3       58     SCell activation, one octet     [7:0]
4       57     SCell activation, four octets   [31:0], byte 0 in [7:0]
======  =====  ==============================  ==========================

A CE reaches its port at most 18 ``core`` cycles after the ``d4`` edge that
takes the beat holding its last byte, counted to the ``d2`` edge that
launches ``ce{k}_valid``, when nothing is held up.

RLC and PDCP
============

The ``LCH_CFG`` entry of the LCID gives the RLC mode and SN lengths. The RLC
header (TS 38.322, section 6.2.2) decides the route of each MAC SDU:

==========================  =================================================
RLC PDU                     Route
==========================  =================================================
TM                          complete SDU, no RLC header
UM, SI = 00                 complete SDU after a one-byte header
AM data, SI = 00            complete SDU after a 2-byte (12-bit SN) or
                            3-byte (18-bit SN) header
UM or AM, SI = 01           first segment: segment port, and a forwarded
                            descriptor if it holds a PDCP data PDU header
UM or AM, SI = 10 or 11     segment port
AM control (D/C = 0)        segment port
==========================  =================================================

A complete SDU goes to the line port if its PDCP D/C bit (bit 7 of its first
byte, TS 38.323, section 6.2.2) says data and it holds at least the PDCP header
(2 bytes, or 3 for an 18-bit SN). Otherwise the whole RLC PDU goes to the
segment port (a UM PDU with L = 1, for example). The PDCP SN is the low 4 bits
of byte 0 and byte 1 (12-bit SN), or the low 2 bits of byte 0 and bytes 1 and 2
(18-bit SN).

A first segment that holds the whole PDCP SN and whose D/C bit says data also
makes a forwarded descriptor with its SN. It holds the COUNT's place in the
window, and the release steps over it without an egress line.

Segment port
============

Each PDU routed to the segment port leaves whole, RLC header included, from a
beat with ``seg{k}_first`` to a beat with ``seg{k}_last``. Every beat but the
last holds 4 bytes. ``seg{k}_lcid`` is valid on every beat. PDUs of one
carrier never interleave and leave in arrival order, and there may be idle
cycles between the beats of a PDU. The port has no flow control.

Egress
======

Egress sends each released PDU as lines from ``eg_first`` to ``eg_last``.
Every line carries the PDU's ``eg_bearer``, ``eg_count`` and ``eg_length``,
and every line but the last holds 16 bytes. The PDCP header is included and
the PDU starts at byte 0 of its first line. PDUs never interleave.
``eg_first`` and ``eg_last`` are 0 while ``eg_valid`` is low, and the other
``eg_*`` outputs are undefined then.

Per bearer, PDUs leave in increasing COUNT order, each COUNT at most once,
starting from the bearer's RX_DELIV. A COUNT that was forwarded, skipped by
t-Reordering or discarded produces no line. The order between bearers is
free.

Credits
-------

Snowbell keeps a credit counter that resets to 0 with ``rst_n``. Each cycle
with ``eg_credit`` high adds one credit and each line sent takes one, and no
line is sent without a credit. A pulse sampled at one ``d2`` edge can pay, at
the earliest, for a line launched at the fourth ``d2`` edge after it. The
cipher engine's receive side shares ``rst_n``. After its own reset release it
must wait 16 ``d2`` cycles, then return its buffer depth as one pulse per
``d2`` cycle, and after that one pulse per line it consumes. It must never
return more than its depth, which must not exceed 255 (the counter has 8
bits). The testbench uses a depth of 16.

APB and registers
=================

The slave follows APB with ``apb_pready`` and ``apb_pslverr``. Every access
inserts wait states while it crosses into the ``core`` domain. An access to an
unmapped or unaligned address ends with ``apb_pslverr``, and so does any
access while the APB side sees the ``core`` reset (see Where requests meet).
Writes to read-only registers and to the read-only words of an LCH entry
complete without error and change nothing. Bits not listed read 0.

Register map
------------

Addresses are byte addresses.

========================  ======================  ========  ============  ========
Address                   Name                    Access    Reset         Bits
========================  ======================  ========  ============  ========
0x000                     ``ID``                  RO        0x534E0100    [31:0]
0x004                     ``T_REORDERING``        RW        0x0040        [15:0]
0x008                     ``STATUS``              RO        0x100         [8:0]
0x00C                     ``DISCARD_COUNT``       RO        0             [31:0]
0x010                     ``OVERSIZE_COUNT``      RO        0             [31:0]
0x014                     ``SKIP_COUNT``          RO        0             [31:0]
0x080 + 4b                ``BEARER_CFG[b]``       RW        0             [0]
0x0C0 + 4b                ``RX_DELIV[b]``         RW        0             [31:0]
0x400 + 0x200k + 0x10n    ``LCH_CFG[k][n]``       RW        0             [8:0]
0x404 + 0x200k + 0x10n    ``LCH_SDUS[k][n]``      RO        0             [31:0]
0x408 + 0x200k + 0x10n    ``LCH_BYTES[k][n]``     RO        0             [31:0]
0x40C + 0x200k + 0x10n    ``LCH_SEGS[k][n]``      RO        0             [31:0]
0xC00 + 0x40k             ``TB_DUP_COUNT[k]``     RO        0             [31:0]
0xC04 + 0x40k             ``UNKNOWN_COUNT[k]``    RO        0             [31:0]
0xC08 + 0x40k             ``CE_COUNT[k]``         RO        0             [31:0]
========================  ======================  ========  ============  ========

Here b is the bearer (0 to 15), k the carrier (0 to 3) and n the LCID minus
one (0 to 31). Every other address is unmapped. Entries with n of
``LOGICAL_CHANNELS`` or more are mapped but read 0 and ignore writes. Every
counter is 32 bits wide, wraps, and clears with ``rst_n``.

Fields
------

=======================  ====================================================
Register, field          Meaning
=======================  ====================================================
``T_REORDERING`` [15:0]  t-Reordering in units of 256 ``core`` cycles
                         (260.4 ns). 0 expires at once.
``STATUS`` [8:0]         chunks neither reserved nor in use, 256 when idle
``DISCARD_COUNT``        PDUs discarded by the window: below RX_DELIV,
                         already stored, or for a disabled bearer.
                         Forwarded descriptors are never counted.
``OVERSIZE_COUNT``       PDUs of more than 142 chunks (over 9,088 bytes)
                         dropped at a line port
``SKIP_COUNT``           COUNTs stepped over by t-Reordering expiry
``BEARER_CFG`` [0]       enable of the bearer
``RX_DELIV``             read: the bearer's RX_DELIV. write: see below
``LCH_CFG`` [0]          enable
``LCH_CFG`` [4:1]        bearer
``LCH_CFG`` [6:5]        RLC mode: 0 TM, 1 UM, 2 AM, 3 reserved (the LCID
                         is then handled as disabled)
``LCH_CFG`` [7]          long RLC SN. UM: 0 is 6-bit, 1 is 12-bit. AM: 0 is
                         12-bit, 1 is 18-bit
``LCH_CFG`` [8]          18-bit PDCP SN (else 12-bit)
``LCH_SDUS``             complete PDCP data PDUs sent to the line port
``LCH_BYTES``            PDCP bytes of those PDUs (L minus the RLC header)
``LCH_SEGS``             PDUs sent to the segment port
``TB_DUP_COUNT``         TBs dropped as HARQ retransmissions
``UNKNOWN_COUNT``        subPDUs counted as unknown in the table of MAC
                         parsing (LCID 0, disabled, unconfigured or mode 3
                         LCIDs up to 32, eLCIDs, reserved LCIDs)
``CE_COUNT``             CEs sent to the CE port
=======================  ====================================================

Every LCID mapped to one bearer must have the same ``LCH_CFG`` [8].

Bearer control
--------------

A write to ``RX_DELIV[b]`` sets RX_DELIV, RX_NEXT and RX_REORD of bearer *b*
and stops its timer. It takes effect only while ``BEARER_CFG[b]`` enable is
0, and it is ignored on an enabled bearer. On a disabled bearer that still
holds PDUs, the write completes (``apb_pready``) once the window has been
emptied, and a write that ``presetn`` cuts off while it waits is dropped.
When it is carried out, the release and the COUNT derivation pause for a few
``core`` cycles.

When a bearer is disabled, its timer stops, the PDUs in its window are
released in COUNT order and its holes are stepped over without counting. PDUs
that reach the window while it is disabled, parked ones included, are
discarded and counted, except forwarded descriptors. The flush leaves RX_DELIV
one above the highest COUNT that the window held (11 after a flush of COUNTs 1
to 10), or where it was if the window was empty. An enable without an RX_DELIV
write keeps RX_DELIV and RX_NEXT as the disable left them, and if RX_DELIV is
below RX_NEXT, t-Reordering starts as if RX_DELIV had just fallen below
RX_NEXT. RX_NEXT can include a parked PDU that the disable discarded, and the
expiry then skips its COUNT.

``T_REORDERING`` applies to timers started after the write's ``apb_pready``,
and a timer that starts while the write is in flight may take either value. A
stopped timer starts within 16 ``core`` cycles of RX_DELIV falling below
RX_NEXT, and 16 later when an RX_NEXT update of another bearer with a start
due falls in that cycle. A timer expires between (T - 1) x 256 and T x 256
``core`` cycles after it starts, plus up to 16 cycles until its expiry is seen
and a few cycles of pipeline. RX_REORD is always the RX_NEXT of the event that
started the timer, so PDUs that arrive before the start is seen do not move
it.

Partition ports
===============

The partition's ports are listed for its R0 view. Carriers 2 and 3 are
mirrored, so their east-edge ports face west. Their timing budgets are
derived in ``plan.rst`` (Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 44 8 14 10 24

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``clk_core``
     - in
     - 1
     - 
     - north, middle
   * - ``div_sync``
     - in
     - 1
     - core
     - north, middle
   * - ``rst_n``
     - in
     - 1
     - 
     - north, middle
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - north, middle
   * - ``in_data``
     - in
     - 64
     - d4
     - south
   * - ``in_valid``, ``in_first``, ``in_last``, ``in_ndi``
     - in
     - 1
     - d4
     - south
   * - ``in_bytes``
     - in
     - 3
     - d4
     - south
   * - ``in_harq``
     - in
     - 4
     - d4
     - south
   * - ``in_slot``
     - in
     - 16
     - d4
     - south
   * - ``in_ready``
     - out
     - 1
     - d4
     - south
   * - ``ce_valid``
     - out
     - 1
     - d2
     - south
   * - ``ce_type``
     - out
     - 3
     - d2
     - south
   * - ``ce_data``
     - out
     - 32
     - d2
     - south
   * - ``ce_slot``
     - out
     - 16
     - d2
     - south
   * - ``seg_valid``, ``seg_first``, ``seg_last``
     - out
     - 1
     - d2
     - south
   * - ``seg_data``
     - out
     - 32
     - d2
     - south
   * - ``seg_bytes``
     - out
     - 2
     - d2
     - south
   * - ``seg_lcid``
     - out
     - 6
     - d2
     - south
   * - ``scan_in``
     - in
     - 4
     - shift
     - south
   * - ``scan_out``
     - out
     - 4
     - shift
     - south
   * - ``line_valid``, ``line_first``, ``line_last``, ``line_sn18``, ``line_forwarded``
     - out
     - 1
     - d2
     - east
   * - ``line_data``
     - out
     - 128
     - d2
     - east
   * - ``line_bytes``
     - out
     - 4
     - d2
     - east
   * - ``line_length``
     - out
     - 14
     - d2
     - east
   * - ``line_bearer``
     - out
     - 4
     - d2
     - east
   * - ``line_sn``
     - out
     - 18
     - d2
     - east
   * - ``line_credit``
     - in
     - 1
     - d2
     - east
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - core
     - east
   * - ``cfg_addr``
     - in
     - 8
     - core
     - east
   * - ``cfg_wdata``
     - in
     - 32
     - core
     - east
   * - ``cfg_ack``
     - out
     - 1
     - core
     - east
   * - ``cfg_rdata``
     - out
     - 32
     - core
     - east
   * - ``relay_out_line_*``
     - out
     - as ``line_*``
     - d2
     - east
   * - ``relay_out_line_credit``
     - in
     - 1
     - d2
     - east
   * - ``relay_out_cfg_valid``, ``_write``, ``_addr``, ``_wdata``
     - in
     - as ``cfg_*``
     - core
     - east
   * - ``relay_out_cfg_ack``, ``_rdata``
     - out
     - as ``cfg_*``
     - core
     - east
   * - ``relay_in_line_*``
     - in
     - as ``line_*``
     - d2
     - west
   * - ``relay_in_line_credit``
     - out
     - 1
     - d2
     - west
   * - ``relay_in_cfg_valid``, ``_write``, ``_addr``, ``_wdata``
     - out
     - as ``cfg_*``
     - core
     - west
   * - ``relay_in_cfg_ack``, ``_rdata``
     - in
     - as ``cfg_*``
     - core
     - west

The parameter ``LOGICAL_CHANNELS`` (18 by default, accepted from 16 to 32)
sets the number of LCID entries. ``scan_out`` is tied to 0 in the RTL and
driven once the chains are stitched. ``in_ready``, ``ce_valid``,
``seg_valid``, ``line_valid``, ``cfg_ack`` and the relay's valid, acknowledge
and credit outputs are held low while their domain is in reset.

Line port
---------

The line port carries the partition's PDCP data PDUs to the top, one line per
``d2`` cycle at most, each PDU starting on a line boundary. Every line carries
the descriptor fields:

======================  =====================================================
Field                   Meaning
======================  =====================================================
``line_length``         PDCP PDU length in bytes, 16,383 for any longer PDU
``line_bearer``         bearer from ``LCH_CFG``
``line_sn``             PDCP SN, a 12-bit SN in [11:0]
``line_sn18``           1 for an 18-bit SN
``line_forwarded``      forwarded descriptor of a first segment
``line_bytes``          valid bytes minus one, 15 on every line but the last
======================  =====================================================

A PDU that is not forwarded is at least one byte long, and one of *L* bytes
takes exactly ceil(*L* / 16) lines, also when ``line_length`` saturates. A
forwarded descriptor is one beat with ``line_first`` and ``line_last`` both 1,
``line_length`` 0, ``line_bytes`` 0 and data 0. Descriptors of one partition
keep their order. The top uses neither ``line_first`` nor ``line_bytes``: a PDU
starts on the line after a last line, and its bytes follow from its length.

The partition sends a line only with a credit. Its counter resets to 0. The
top returns its write FIFO depth (``LINE_FIFO_DEPTH``, 8) as one
``line_credit`` pulse per ``d2`` cycle from 17 to 24 ``d2`` cycles after its
own reset release, then one pulse for every FIFO entry freed, never more than
one per cycle. The partition registers the pulse, so a credit sampled at one
edge pays for a line launched two edges later at the earliest. The top
accepts every PDU, drops those of more than 142 chunks and counts them in
``OVERSIZE_COUNT``.

Configuration port
------------------

``apb_regs`` reaches each partition's LCID table and counters through its
configuration port, on ``core``. A request is a one-cycle ``cfg_valid`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. ``cfg_ack`` is a one-cycle
pulse exactly 3 ``core`` cycles later, with ``cfg_rdata``. A write to
``LCH_CFG`` changes the entry before its ``cfg_ack``, so every subheader whose
LCID byte arrives in a beat taken after ``cfg_ack`` uses the new entry. Only
one request is outstanding at a time. ``cfg_rdata`` is 0 for writes, for
addresses that map to no word and for entries at or above
``LOGICAL_CHANNELS``, and bits [31:9] of ``LCH_CFG`` read 0. Writes to any
word but ``LCH_CFG`` are ignored.

==============  ======================================================
``cfg_addr``    Word
==============  ======================================================
4n + 0          ``LCH_CFG`` of LCID n + 1 (the only writable word)
4n + 1          ``LCH_SDUS``
4n + 2          ``LCH_BYTES``
4n + 3          ``LCH_SEGS``
128             ``TB_DUP_COUNT``
129             ``UNKNOWN_COUNT``
130             ``CE_COUNT``
==============  ======================================================

Relays
------

The relay of carriers 1 and 2 registers the farther partition's buses once in
each direction. Line fields and the credit are ``d2`` registers, the
configuration fields ``core`` registers. Carrier 0's and carrier 3's buses
therefore take one more cycle each way, and a configuration request to them
is acknowledged 5 ``core`` cycles after the top sends it.

=================================  =========================================
Top sees                           At
=================================  =========================================
carrier 0                          ``u_carrier1`` ``relay_out_*``
carrier 1                          ``u_carrier1`` ``line_*``, ``cfg_*``
carrier 2                          ``u_carrier2`` ``line_*``, ``cfg_*``
carrier 3                          ``u_carrier2`` ``relay_out_*``
=================================  =========================================

``relay_in_*`` of carriers 1 and 2 connect to ``line_*`` and ``cfg_*`` of
carriers 0 and 3. The ``relay_in_*`` inputs of carriers 0 and 3 are tied to
0, and their relay outputs are left open.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Insert and release of one bearer and COUNT in one ``core`` cycle
     - The window test sees the bitmap as the same cycle's release step leaves it. An insert of RX_DELIV while that COUNT is being released is a duplicate and is discarded. An insert of RX_DELIV + 32 while RX_DELIV is released is parked, rechecked and then stored. Each COUNT leaves once, in order.
   * - Two copies of one COUNT, in one cycle, in adjacent cycles, or on different carriers
     - The first to reach the window is stored and the other is discarded (``DISCARD_COUNT`` + 1, chunks freed). Which carrier's copy leaves is free. If a forwarded copy reaches the window first, the COUNT is stepped over without a line and the data copy is discarded. A forwarded copy that comes second is dropped without counting.
   * - Two carriers reserving the last chunks
     - At most one reservation is granted per ``d2`` cycle. A reservation that fits in its carrier's own quota is always granted in turn. Among those that need shared chunks, only the oldest waiting one can be granted, and of two that reached their FIFO heads in one ``d2`` cycle the lower carrier counts as older. The others wait at their line ports.
   * - A reservation and a free of the same carrier's chunks
     - The grant waits one ``d2`` cycle.
   * - Chunks freed by egress and by a window discard in one ``d2`` cycle
     - The egress free is taken and the discard follows in a later cycle. One free is taken per cycle.
   * - APB write to an ``LCH_CFG`` while traffic uses it
     - Each subPDU is handled whole with either the old or the new entry. Every subheader that the parser reads after the write's ``apb_pready`` uses the new entry.
   * - ``presetn`` during a write
     - The transfer is abandoned. The write may or may not take effect. If it does, it writes exactly its own address and data, and no other register changes.
   * - Egress read and a pending write on one bank
     - The read wins the bank and the write waits in its FIFO. Writers to one bank take turns. A descriptor reaches the window only after its PDU's last line is in its bank, so egress never reads a line before it is written.
   * - Parked PDU and t-Reordering expiry
     - A parked PDU counts as received, so it moves RX_NEXT and can start the timer. Expiry never moves RX_DELIV past a parked COUNT of the bearer, which is stored and released before the skip goes on.
   * - ``rst_n`` during an APB access
     - The access ends normally or with ``apb_pslverr``, and once ``rst_n`` has risen every register holds its reset value. An access that ``rst_n`` cuts off never takes effect. An access that starts while the APB side still sees the reset (up to about 33 ns after ``rst_n`` rises) ends with ``apb_pslverr`` and has no effect.
   * - Access just after ``presetn``
     - An access whose setup phase falls in the first ``pclk`` cycles after ``presetn`` rises waits with ``apb_pready`` low until four ``pclk`` edges after ``presetn`` rose, when the APB side has left reset and sampled the core's reset. It then completes normally, or with ``apb_pslverr`` and no effect if ``rst_n`` still holds the core.
   * - Credit pulse while the counter is empty
     - The credit is counted. No credit is lost, and no line leaves before the credit that pays for it.
