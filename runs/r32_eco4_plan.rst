.. ============================================================================
.. r32_eco4_plan.rst
.. Late change 4, plan on eco3's netlist
.. ============================================================================

==================================
R32 Late Change 4 (eco4), Plan
==================================

Change 4 gives ERROR three write-1-to-clear flags that name the stream of a
read error (load, slot 0, slot 1) and the ID version 4 (*vse_tile
Interface*, 6.2 and 6.5). The base layers of eco3 were to be kept, so the
plan below first writes the change as terms of eco3's final netlist and
counts the spare cells that it needs against those left after eco3. The
count rules out a metal-only change in every mapping tried (section 3 says
which, and what it leaves open), and the change is made as a placed-cell
change on eco3's routed database instead, as eco1 and eco2 were. The terms
and counts come from commit e47df4f, the queries from
``scripts/net_signatures.py`` and ``flow/eco_paths.tcl``.

1 Logic
=======

The flag of a stream is set in the cycle of ERROR.axi. ERROR.axi is set one
cycle after ``u_axi.axi_error``, which registers ``r_valid``, ``r_resp`` and
no core reset, and ``r_id`` may already hold the next beat's ID in that
cycle. The stream of the beat is therefore registered beside
``axi_error``, in the cycle in which ``axi_error`` is, and the three flags
take it one cycle later, with the same clear and reset terms as ERROR.axi:

.. code-block:: text

   axi_error_kind[k] <= error_beat & stream_k(r_id)
   error_kind[k]     <= core_rst ? 0 : axi_error_kind[k] | error_kind[k] & ~(write & ERROR & wdata[k + 1])
   read data[k + 1]  <= ERROR select & error_kind[k], ahead of the bridge's read data register

ID version 4 (0b100 in ID[2:0]) replaces version 3 (0b011), so bits 0 and 2
change under the ID select and bit 1 reads its old term again.

2 Terms of Eco3's Netlist
=========================

Each term below was found by a random-pattern signature of every net of
eco3's final netlist against the term written over register states, and is
checked in the edit by its driving cell and the registers in its fan-in, as
eco3's edit does. No net of eco3 holds the ERROR or ID select without the
write data, the vector of slot 0 or the load ID, so those are built.

=====================  =========  ========  ======================================================
Term                   Net        Driver    Registers in its fan-in
=====================  =========  ========  ======================================================
error_beat             _41553_    OA211     r_valid, r_resp[1:0], core reset synchronizer
list0 (r_valid, ID 2)  _12124_    INV       r_valid, r_id[2:0]
list1 (r_valid, ID 3)  _11799_    AND4      r_valid, r_id[2:0]
vector1 (r_valid, 5)   _13894_    AND3      r_valid, r_id[2:0]
r_id[1:0] == 0         _13085_    AND2      r_id[1:0], through true copies of their QN
held_index[3:2] == 0   _28872_    AND2      held_index[3:2], through true copies of their QN
write_strobe           _13014_    INV       held_write, acknowledge, request synchronizer
core_running           _11229_    AO21      core reset synchronizer
ID select              _28929_    AND3      held_index[3:0] (eco3's edit)
=====================  =========  ========  ======================================================

3 Spare Count
=============

The table below gives the spare cells left in each group after eco1 to eco3,
and what the change needs in the form that eco2's fallback flags took: for
each flag a clear NOR2, a keep NOR2, an OA21 next state with the core
running term, and an inverter and an AO21 for the read data, besides the
stream terms, the ERROR select and the ID bits. The ERROR select is one AND
of four terms, which no spare is. Built from spares it would take two NAND2
and one NOR2 more, which would deepen the NOR2 shortfall below, so it is
added as one AND4 and is not in the table.

=============================  ======  ======  ======  ======  ======  ======  ======  ======
Group (place, um)              NAND2   NOR2    INV     AO21    OA21    XOR2    BUF     SDFH
=============================  ======  ======  ======  ======  ======  ======  ======  ======
Walker (179, 145), left        4       4       4       2       2       2       2       4
Result (54, 134), left         3       1       3       0       2       2       2       3
AHB (29, 130), left            3       0       0       0       0       1       2       2
Needed                         2       7       6       4       5       1       0       6
=============================  ======  ======  ======  ======  ======  ======  ======  ======

The flops fit (6 of 9), and so do the stream terms beside the read port
(walker group: one NAND2, one NOR2, one AO21 and two OA21). The flags' next
state and read data need six NOR2, three OA21 and three AO21 beside the
registers, where the result and AHB groups have one NOR2, two OA21 and no
AO21 left, and the walker group, 125 um away, has three NOR2, no OA21 and
one AO21 once the stream terms are built. Two other mappings were tried: with
NAND2 and inverters only, the flags need twelve NAND2 against ten left in
all three groups, and with the read data through NOR2 and XOR2 they need nine
NOR2 against five. No exhaustive search over mappings was made. The spare
set cannot hold the change in any mapping tried, so it is a placed-cell
change. The mappings tried do not use an XOR2 as an inverter (one input on
the tie-high net) or as the OR of two terms that are never both true, and a
count of the inputs that each cell merges, about 30 needed against 32 in
the spares, does not rule such a mapping out (*vse_tile Release Notes*,
2.6).

4 Placed-Cell Change
====================

The edit (``eco/eco4/edit.tcl``) uses the spares that fit and adds the rest
beside the registers:

* Walker group: ``spare_u_walker_20`` to ``_22`` become
  ``u_axi.axi_error_kind[0]`` to ``[2]``, 29 um (Manhattan, from the DEF)
  from the read port's registers. ``spare_u_walker_0`` (NAND2) and ``_4`` (NOR2) build the load
  stream, ``_12`` (AO21 with its third input on the tie net) the vector ID of
  slot 0, ``_15`` and ``_14`` (OA21) the slot streams.
* Result group: ``spare_u_result_21`` to ``_23`` become
  ``u_ahb.u_regs.error_kind[0]`` to ``[2]``, 7 um from ``error_axi``.
  ``spare_u_result_1`` (NAND2) gives the ERROR write, ``_7`` (NOR2) the clear
  of bit 1, ``_9`` to ``_11`` (INV) the streams and ``_14`` and ``_15``
  (OA21) two flags' next state.
* AHB group: eco3's ``spare_u_ahb_16`` (XOR2) moves from ID bit 1 to bit 0
  and ``spare_u_ahb_17`` (XOR2) turns ID bit 2.
* Added: one AND4 for the ERROR select, five NOR2, one OA21, three INV and
  three AO21, thirteen cells placed beside the flags and the read data
  drivers and legalized with every other cell locked.

The flops keep their places, clock leaves and scan chains. The route from
the walker group to the result group is 125 um, on three nets, and the read
data gate of bit 1 stands 47 um from its register. The stage's routed repair
added four more cells (R33).

5 Timing Budget
===============

The longest new path runs from the read port's registers through the stream
terms to the three flops beside them, and from those across the die to the
flags. At the slow corner each leg is a flop's clock-to-output (about
60 ps), two or three gates (about 90 ps) and, across the die, 125 um of wire
with a repeater (about 60 ps), well inside the 1.0 ns period less the
30 ps uncertainty. Every new flop sits on an existing leaf, so hold at the
fast corner rests on the flop's clock-to-output and a gate, and the repair
of the stage adds a hold buffer where it does not.

The table below gives the slack at the endpoints that the change adds or
feeds, on eco3's and eco4's final databases (``make REVISION=eco4
eco-paths``, R33). On eco3 the new registers are spares on their tie nets.

==========================  ==========  ==========  ==========  ==========
Endpoint                    Setup, SS   Hold, SS    Setup, FF   Hold, FF
==========================  ==========  ==========  ==========  ==========
axi_error_kind[0]           +447.7      +143.3      +685.3      +60.3
axi_error_kind[1]           +469.8      +180.5      +699.4      +81.4
axi_error_kind[2]           +469.8      +173.2      +699.4      +78.2
error_kind[0]               +368.3      +145.6      +707.6      +61.1
error_kind[1]               +377.3      +179.6      +712.0      +73.7
error_kind[2]               +383.0      +162.9      +714.4      +67.3
error_axi, eco3             +531.8      +118.3      +783.7      +51.4
error_axi, eco4             +519.1      +118.3      +777.6      +51.5
acknowledge_rdata[0], eco3  +392.2      +195.9      +712.1      +90.5
acknowledge_rdata[0], eco4  +333.5      +208.7      +682.5      +93.3
acknowledge_rdata[1], eco3  +299.8      +144.0      +672.1      +61.9
acknowledge_rdata[1], eco4  +309.4      +144.0      +681.9      +62.1
acknowledge_rdata[2], eco3  +362.8      +130.6      +701.5      +59.2
acknowledge_rdata[2], eco4  +269.7      +130.5      +662.0      +59.2
acknowledge_rdata[3], eco3  +320.4      +133.5      +691.4      +60.5
acknowledge_rdata[3], eco4  +284.1      +133.5      +673.5      +60.5
==========================  ==========  ==========  ==========  ==========
