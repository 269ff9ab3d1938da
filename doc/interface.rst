.. ============================================================================
.. interface.rst
.. Ports, registers and transfer formats of vse_tile
.. ============================================================================

=========================
vse_tile Interface
=========================

1 Overview
==========

``vse_tile`` has four interfaces: an AXI4 read master on the north edge, and on
the west edge a query link, a result link and an AHB-Lite slave. The first three
run on ``clk`` (1.0 GHz). The AHB-Lite slave runs on ``hclk`` (400 MHz), which is
asynchronous to ``clk``. Every configuration and status register lives in the
``clk`` domain and is reached through a handshake bridge, except the fabric
status register, which lives in the ``hclk`` domain.

All buses are little-endian. Bit 0 of a field is its least significant bit.

The tile is built in five revisions: the base revision and revisions eco1 to
eco4. Eco1 changes only how the graph walk counts passing entries
(*vse_tile Specification*, 4.4), and its ports, registers and formats are
those of the base. Eco2 contains eco1 and adds a sticky fallback flag for each
slot, which is read in STATUS and carried in every result beat. Eco3 is eco2
with a version of its own in the ID register, so that software can tell
whether the fallback flags exist. Eco4 is eco3 with three flags in ERROR that
tell which stream a read error hit, and ID version 4. From release 1.1 the
base and eco3 are shipped, and eco3 takes the place of eco2. From release 1.7
eco4 is shipped beside them. The table below lists what differs among them.

=========  ==============================  ===================================  ==============  ==============
Revision   Walk pass count                 Fallback flags                       Stream flags    ID, 32 lanes
=========  ==============================  ===================================  ==============  ==============
base       Every tested entry that passes  None, STATUS[4:3] and bit 53 read 0  None            0x0565_2001
eco1       New entries only                None, STATUS[4:3] and bit 53 read 0  None            0x0565_2001
eco2       New entries only                STATUS[4:3], result bit 53           None            0x0565_2001
eco3       New entries only                STATUS[4:3], result bit 53           None            0x0565_2003
eco4       New entries only                STATUS[4:3], result bit 53           ERROR[3:1]      0x0565_2004
compact    New entries only                STATUS[4:3], result bit 53           None            0x0565_2003
=========  ==============================  ===================================  ==============  ==============

A driver reads the fallback flags only where ID.version is 3 or more, and
ERROR bits 1 to 3 only where it is 4 or more. The compact derivative, the
speed grade and the low-power revision keep eco3's function and read eco3's
ID.

From release 1.2 the compact derivative ``vse_tile_compact`` is shipped
beside the base and eco3 (*vse_tile Specification*, 10). It is a smaller
layout of eco3's RTL, with eco3's ports, registers, formats and timing at
the ports, and its ID register reads eco3's value. Software cannot tell the
two apart, which is intended, since their function is the same.

2 Ports
=======

2.1 Clocks, Resets and Test
---------------------------

The table below lists the clock, reset and test ports. Every reset is active
low and is sampled through a two-flop synchronizer in its own domain, so both
its assertion and its release take effect two or three cycles of that clock
later.

==============  ====  =====  ============================================================
Port            Dir   Width  Function
==============  ====  =====  ============================================================
``clk``         in    1      Core clock, 1.0 GHz
``rst_n``       in    1      Core reset
``hclk``        in    1      Fabric clock, 400 MHz
``hresetn``     in    1      Fabric reset
``por_n``       in    1      Power-on reset of both domains
``scan_en``     in    1      Scan shift enable
``test_mode``   in    1      Test mode: releases the reset synchronizers, opens clock gates
``scan_in``     in    16     Scan chain inputs
``scan_out``    out   16     Scan chain outputs
==============  ====  =====  ============================================================

2.2 Query Link
--------------

The query link is a valid/ready link on ``clk``. A beat is transferred in a
cycle in which ``query_valid`` and ``query_ready`` are both high. A source
holds valid and the beat's data until the beat is transferred.

=================  ====  =====  ======================================================
Port               Dir   Width  Function
=================  ====  =====  ======================================================
``query_valid``    in    1      Beat valid
``query_ready``    out   1      Beat accepted
``query_first``    in    1      First beat of a query (header)
``query_data``     in    128    Header or vector beat
=================  ====  =====  ======================================================

2.3 Result Link
---------------

The result link is a valid/ready link on ``clk``. A beat is transferred in a
cycle in which ``result_valid`` and ``result_ready`` are both high. A source
holds valid and the beat's data until the beat is transferred.

=================  ====  =====  ======================================================
Port               Dir   Width  Function
=================  ====  =====  ======================================================
``result_valid``   out   1      Beat valid
``result_ready``   in    1      Beat accepted
``result_first``   out   1      First beat of a frame
``result_last``    out   1      Last beat of a frame
``result_data``    out   64     Result entry
=================  ====  =====  ======================================================

2.4 AXI4 Read Master
--------------------

The tile only reads memory. The write channels and the constant read address
fields are not ports, and their tie values are given in *vse_tile Integration
Notes*, section 2. The read ports are listed below.

=================  ====  =====  ======================================================
Port               Dir   Width  Function
=================  ====  =====  ======================================================
``axi_arvalid``    out   1      Read address valid
``axi_arready``    in    1      Read address accepted
``axi_araddr``     out   32     Byte address, aligned to the burst size
``axi_arid``       out   3      Transfer kind and slot, see 5.1
``axi_arlen``      out   8      Beats minus one
``axi_rvalid``     in    1      Read data valid
``axi_rready``     out   1      Read data accepted
``axi_rdata``      in    256    Read data
``axi_rid``        in    3      Read ID
``axi_rresp``      in    2      Read response
``axi_rlast``      in    1      Last beat of a burst
=================  ====  =====  ======================================================

Every burst is INCR with a beat size of 32 bytes (``ARSIZE`` = 5).

2.5 AHB-Lite Slave
------------------

The AHB-Lite slave runs on ``hclk``. Its ports are listed below.

=====================  ====  =====  ==================================================
Port                   Dir   Width  Function
=====================  ====  =====  ==================================================
``ahb_hsel``           in    1      Slave select
``ahb_haddr``          in    8      Byte address
``ahb_htrans``         in    2      Transfer type
``ahb_hwrite``         in    1      Write
``ahb_hsize``          in    3      Transfer size
``ahb_hwdata``         in    32     Write data
``ahb_hready``         in    1      Bus ready
``ahb_hreadyout``      out   1      Slave ready
``ahb_hrdata``         out   32     Read data
``ahb_hresp``          out   1      Error response
=====================  ====  =====  ==================================================

Only word accesses (``ahb_hsize`` = 2) to a mapped address are served. Any
other access gets the two-cycle ERROR response, writes nothing and reads 0.

3 Query Format
==============

A query is nine beats: one header beat with ``query_first`` high, then eight
vector beats with ``query_first`` low. The header is laid out as below.

============  ==========  ======================================================
Bits          Field       Meaning
============  ==========  ======================================================
[7:0]         require     Terms that must all be set
[15:8]        exclude     Terms that must all be clear
[23:16]       any         Terms of which at least one must be set, 0 for none
[31:24]       reserved    Ignored
[47:32]       entry       Entry node ID, bit 15 must be 0
[55:48]       tag         Returned with every result beat
[63:56]       max_expand  The walk expands at most max_expand + 1 nodes
[127:64]      reserved    Ignored
============  ==========  ======================================================

Vector beat *k* (1 to 8) carries elements 16(*k* - 1) + *j* for *j* = 0 to 15,
element *j* of the beat in bits [8*j* + 7 : 8*j*], as two's-complement INT8.

The intake accepts a new header only when the tile is enabled
(``CTRL.enable``), no bitmap load is pending or running, the core is out of
reset and a slot is free. After a CTRL write in ``clk`` cycle *W* (6.3),
headers are refused from cycle *W* + 2 on where the write clears enable, and
from cycle *W* + 3 on where it requests a load. The header reserves the
lowest free slot, and the eight vector beats that follow are accepted. The
first of them waits one cycle in two cases only:

* its header is transferred in cycle *W* + 1 after a write that clears
  enable, or in cycle *W* + 2 after one that requests a load, with no query
  open;
* its header ends an open query after that query's seventh vector beat while
  the other slot is busy, CTRL.enable is clear or a load is pending.

A beat with ``query_first`` high always starts a new query. A header that
ends an open query is always taken: the open query is discarded, its slot is
freed, and the header reserves the lowest free slot, also while new headers
are refused. A pending load waits for the new query (7). With no
query open, ``query_ready`` is high only while a header would be accepted,
and a vector beat taken then is dropped.

4 Result Format
===============

A frame is exactly 16 beats, one for each rank of the slot's beam, best first.
``result_first`` is high on rank 0 and ``result_last`` on rank 15. Each beat is
laid out as below.

============  ==========  ======================================================
Bits          Field       Meaning
============  ==========  ======================================================
[22:0]        distance    Squared L2 distance to the query
[23]          reserved    0
[39:24]       id          Node ID
[47:40]       tag         The query's tag
[51:48]       rank        0 to 15
[52]          slot        Slot that ran the query
[53]          fallback    Fallback flag of the slot in eco2 to eco4, 0 in base and eco1
[54]          empty       1 when the beam holds fewer entries than rank + 1
[63:55]       reserved    0
============  ==========  ======================================================

An empty beat carries distance 0 and ID 0. Frames never interleave. When both
slots finish in the same cycle, slot 0's frame is sent first. A slot is free
for a new query from the second cycle after its last beat has been accepted.

In eco2 to eco4 each beat carries the fallback flag of the frame's slot
(6.4) as it stands when the beat is loaded into the result output register. The flag is
set when the query starts as a brute scan, and the slot stays busy until its
last beat, so every beat of a brute scan's frame carries 1. A walked query's
frame carries 1 when an earlier brute scan in the same slot set the flag and
no clear has come since. A clear during a frame shows from a later beat on.

5 Memory Formats
================

5.1 Read IDs and Bursts
-----------------------

Each slot and transfer kind has its own ARID, and bursts of one ARID return in
the order they were issued. The table below gives the kinds.

=======  =====================  ======  =================================  ===========
ARID     Kind                   ARLEN   Address                            Outstanding
=======  =====================  ======  =================================  ===========
0        Bitmap load            15      BITMAP_BASE + 512 *k*, *k* = 0-63  4
2, 3     Adjacency list, slot   1       ADJ_BASE + 64 *n*                  4 a slot
4, 5     Node vector, slot      3       VEC_BASE + 128 *n*                 16 a slot
=======  =====================  ======  =================================  ===========

A burst is outstanding from its address handshake to the handshake of its
last beat. Addresses are formed modulo 2\ :sup:`32`. ARID 1, 6 and 7 are
never issued. Beats of different IDs may interleave. A read data beat whose
``axi_rresp`` is not OKAY is used as it is, and sets ``ERROR.axi``.

5.2 Adjacency List
------------------

The list of node *n* is 32 entries of 16 bits in two beats. Entry *i* lies in
beat *i* / 16, bits [16(*i* mod 16) + 15 : 16(*i* mod 16)]. An entry with bit
15 set is empty and is skipped.

5.3 Node Vector
---------------

The vector of node *n* is 128 INT8 elements in four beats. Element *i* lies in
beat *i* / 32, bits [8(*i* mod 32) + 7 : 8(*i* mod 32)].

5.4 Term Bitmaps
----------------

Bitmap *t* (0 to 7) holds one bit for each of the 32768 nodes. Node *n* is bit
*n* mod 128 of row *n* / 128. The image in memory is 256 rows of 128 bytes:
row *r* starts at BITMAP_BASE + 128 *r* and holds four beats, and beat *p*
carries term 2 *p* in bits [127:0] and term 2 *p* + 1 in bits [255:128]. A load
reads the whole image in 64 bursts of 16 beats.

6 Registers
===========

6.1 Map
-------

Registers are 32 bits wide at word addresses. Bits not named read 0 and ignore
writes. The table below lists them with their reset values.

=======  ====================  ======  ==========  ======================================
Offset   Name                  Access  Reset       Domain
=======  ====================  ======  ==========  ======================================
0x00     ID                    RO      see below   ``clk``
0x04     CTRL                  RW      0           ``clk``
0x08     STATUS                RO      0           ``clk``
0x0C     ERROR                 W1C     0           ``clk``
0x10     BRUTE_THRESHOLD       RW      0           ``clk``
0x14     MIN_PASS              RW      0           ``clk``
0x18     ADJ_BASE              RW      0           ``clk``
0x1C     VEC_BASE              RW      0           ``clk``
0x20     BITMAP_BASE           RW      0           ``clk``
0x24     QUERY_COUNT           RO      0           ``clk``
0x28     FABRIC_STATUS         W1C     0           ``hclk``
=======  ====================  ======  ==========  ======================================

In eco2 to eco4 the fallback field of STATUS is write-1-to-clear, and the
other STATUS bits stay read-only. In eco4 ERROR bits 1 to 3 are
write-1-to-clear as bit 0 is.

6.2 Fields
----------

The fields are listed below.

====================  =======  ==============  ===============================================
Register              Bits     Field           Meaning
====================  =======  ==============  ===============================================
ID                    [7:0]    version         4 in eco4, 3 in eco3, 1 in base, eco1 and eco2
ID                    [15:8]   lanes           Distance lanes, 32 or 16
ID                    [31:16]  device          0x0565
CTRL                  [0]      enable          The intake accepts new headers only while set (3)
CTRL                  [8]      load            Write 1 to request a bitmap load, reads 0
STATUS                [0]      load_busy       A load is pending or running
STATUS                [1]      slot0_busy      Slot 0 holds a query
STATUS                [2]      slot1_busy      Slot 1 holds a query
STATUS                [4:3]    fallback        Flags of slot 0 (bit 3) and slot 1 (bit 4) in
                                               eco2 to eco4, write 1 to clear (6.4), 0 in base
                                               and eco1
ERROR                 [0]      axi             A read beat returned an error response
ERROR                 [1]      load            Eco4: an error response on a bitmap load beat (ARID 0),
                                               write 1 to clear (6.5), 0 in the other revisions
ERROR                 [2]      slot0           Eco4: the same on a list or vector beat of slot 0
                                               (ARID 2 or 4)
ERROR                 [3]      slot1           Eco4: the same on a list or vector beat of slot 1
                                               (ARID 3 or 5)
BRUTE_THRESHOLD       [15:0]   threshold       A query whose count is below this runs as a brute scan
MIN_PASS              [5:0]    min_pass        A list with fewer passing entries is expanded two hops
ADJ_BASE              [31:6]   base            Byte address of node 0's list
VEC_BASE              [31:7]   base            Byte address of node 0's vector
BITMAP_BASE           [31:9]   base            Byte address of the bitmap image
QUERY_COUNT           [15:0]   count           Frames sent since reset, wraps. A frame is
                                               counted from the second cycle after its last
                                               beat is accepted
FABRIC_STATUS         [0]      core_reset      The core was in reset since this bit was cleared
====================  =======  ==============  ===============================================

The ID reads 0x0565_2004 in eco4 with 32 lanes and 0x0565_1004 with 16,
0x0565_2003 and 0x0565_1003 in eco3. The other revisions read 0x0565_2001
and 0x0565_1001.

6.3 Access Timing
-----------------

An access to a ``clk`` register is held in wait states while the bridge passes
it to the core and back, which takes about six ``hclk`` cycles. While the core
is in reset the bridge completes such an access with the ERROR response and
without touching a register. FABRIC_STATUS is served in the fabric domain with
no wait state.

The bridge performs each access to a ``clk`` register in a single ``clk``
cycle. A read returns the register as it stands in that cycle, and a write
takes effect at the end of it. Two accesses that start with the bridge idle
and at the same phase of ``hclk`` against ``clk`` are performed the same number
of ``clk`` cycles after their start.

6.4 Fallback Flags
------------------

Eco2 has one sticky fallback flag for each slot in the ``clk`` domain. A flag
is set in the cycle in which a query of its slot is decided to run as a brute
scan, that is when its selectivity count completes below BRUTE_THRESHOLD. It
stays set until software clears it or a reset clears it. STATUS bit 3 reads
the flag of slot 0 and bit 4 that of slot 1. A write to STATUS with 1 in bit 3
clears the flag of slot 0, and 1 in bit 4 clears that of slot 1. A write during
the core reset gets the ERROR response and clears nothing. Result bit 53 carries
the flag of the frame's slot (4). The core and power-on resets clear both
flags, and the fabric reset leaves them as they are (8). When a clear and a
set of the same flag fall in one ``clk`` cycle, the set wins.

6.5 Stream Flags
----------------

Eco4 has one sticky flag in the ``clk`` domain for each kind of read stream:
the bitmap load (ERROR bit 1, ARID 0), slot 0 (bit 2, ARID 2 and 4) and
slot 1 (bit 3, ARID 3 and 5). A read beat whose ``axi_rresp`` is not OKAY
sets the flag of its ARID in the same ``clk`` cycle in which it sets
ERROR.axi, so a read of ERROR never shows a flag newly set without bit 0.
A beat of ARID 1, 6 or 7, which is never issued, would set ERROR.axi alone.
A write to ERROR with 1 in bit 1, 2 or 3 clears that flag only, and a write
during the core reset gets the ERROR response and clears nothing. The core
and power-on resets clear the flags, and the fabric reset leaves them as they
are (8). When a clear and a set of the same flag fall in one ``clk`` cycle,
the set wins. A driver that finds ERROR.axi set can reload the bitmaps only
where bit 1 is set, and discard the results of a slot only where its flag is
set.

7 Ordering Where Requests Meet
==============================

The table below gives the outcome wherever two requests can meet on one address
or resource.

========================================  ==========================================================
Case                                      Outcome
========================================  ==========================================================
Bitmap port: load, scan and filter        Load first, then scan reads, then filter reads. A load
                                          starts only when both slots are free. The filter stalls
                                          at its ID register while the scan or load holds the port.
Scan: first pass against brute pass       A first pass (count) takes the port ahead of a brute
                                          pass, which resumes at its next row afterwards.
Scan: both slots' brute passes            Rows alternate between the slots that have room in
                                          their row queues. The order has no effect on results.
Query store write against lane read       The intake's write wins. The lanes hold ``axi_rready``
                                          low for that cycle.
Both slots finish together                Slot 0's frame goes first. Frames never interleave.
AHB write racing a status update          ERROR.axi and, in eco4, ERROR bits 1 to 3: a new error
                                          in the cycle of a write-1-to-clear stays set. QUERY_COUNT and STATUS bits [2:0]: writes are
                                          ignored.
STATUS clear racing a brute decision      Eco2: a brute decision of the slot in the cycle of the
                                          clear leaves the flag set. A clear one cycle later
                                          clears it.
Load request while a slot is busy         The load stays pending (STATUS.load_busy reads 1), no
                                          new header is accepted, and the load starts once both
                                          slots are free. A second request while one is pending
                                          or running is ignored.
Header that ends an open query            Taken into the lowest slot free once the open query,
                                          whose vector is discarded, has freed its own, also while
                                          new headers are refused. A pending load waits for the
                                          new query, which runs to its frame also with CTRL.enable
                                          clear.
AHB access during the core reset          ERROR response, no register changes, reads 0.
                                          FABRIC_STATUS is served normally.
AHB access during the fabric reset        Not accepted: ``ahb_hreadyout`` is low until the fabric
                                          reset has been released inside the tile.
Two slots' IDs at the filter              Round robin between the slots that have room in their
                                          candidate queues. The order has no effect on results.
Both slots' requests at the AR channel    Fixed order: load, lists, vectors, slot 0 before slot 1
                                          within a kind. The order has no effect on results.
========================================  ==========================================================

8 Resets
========

8.1 Power-On Reset
------------------

``por_n`` is asserted only together with the reset of the network-on-chip
router that serves the AXI port. It resets the whole tile, and it alone resets
the AXI read address register, the burst tracking and the bridge handshake. In
eco2 to eco4 it clears both fallback flags, and in eco4 the stream flags.
After a power-on reset FABRIC_STATUS.core_reset reads 0, or may read 1 where
``rst_n`` was low as well.

8.2 Core Reset Alone
--------------------

The table below gives what ``rst_n`` does while ``por_n`` and ``hresetn`` are
high.

=========================  =======================================================================
Item                       Result
=========================  =======================================================================
Slots, beams, queues       Cleared. Queries already accepted are lost without a frame.
Configuration registers    Cleared, CTRL.enable included, so ``query_ready`` stays low until
                           software has programmed the registers and set CTRL.enable again.
Query link                 ``query_ready`` low from the reset until CTRL.enable is set.
                           The intake drops beats until the next ``query_first``.
Result link                ``result_valid`` low. A frame in progress stops where it is, and the
                           receiver discards it when the next ``result_first`` arrives.
AXI read address           A pending ``axi_arvalid`` stays high with its address until
                           ``axi_arready``.
AXI read data              ``axi_rready`` high. Every beat of every burst that was outstanding at
                           the reset, accepted during it, or accepted after it from a request
                           raised before it, is taken and discarded before any new request is
                           issued. Such a beat taken after the reset whose ``axi_rresp`` is not
                           OKAY sets ERROR.axi, and in eco4 the flag of its ARID.
AHB bridge                 The core half acknowledges each access with the error bit set.
Fallback flags (eco2-4)    Cleared.
Stream flags (eco4)        Cleared.
FABRIC_STATUS.core_reset   Set.
=========================  =======================================================================

8.3 Fabric Reset Alone
----------------------

The table below gives what ``hresetn`` does while ``por_n`` and ``rst_n`` are
high.

=========================  =======================================================================
Item                       Result
=========================  =======================================================================
AHB slave                  Returns to idle. ``ahb_hreadyout`` is low until the reset has been
                           released inside the tile, and then high.
Bridge request             A request already raised to the core keeps its address and data until
                           its acknowledge has fallen. Its outcome is not reported.
Core registers             Keep their values.
Fallback flags (eco2-4)    Keep their values.
Stream flags (eco4)        Keep their values.
FABRIC_STATUS              Cleared.
=========================  =======================================================================

8.4 Reset Width
---------------

Each reset input must stay low for at least four cycles of its clock
(``por_n`` for four cycles of ``hclk``).
