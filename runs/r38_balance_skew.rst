.. ============================================================================
.. r38_balance_skew.rst
.. The balance stage's larger and faster leaf drivers, and the base's skew
.. ============================================================================

==========================================
R38 Larger and Faster Leaf Drivers
==========================================

After R37 the base's extracted tree of ``clk`` spread over 32.3 ps at the
slow corner against the 30 ps of *vse_tile Specification*, 8.9, and three
attempts on the tree builder's bound and the balance margin had missed it.
This run found the cause in the balance stage's candidate cells, changed the
stage (commit 95ffb80) and built the six layouts again from their routed
databases, with ``THREADS`` at 8, in the working copy on 2026-12-25.

Cause
=====

The balance stage's starting state of the base (``9_mend.odb`` with the
extracted parasitics that the stage writes) was read again, and each early
leaf driver was given each buffer in turn, one at a time, with the slew,
the window and the repair margins printed. The earliest leaves were the AXI
port's read data registers, behind ``u_axi.u_gate_rdata.u_icg``, in four
groups of 29 to 33 leaves on ``BUFx12`` drivers in LVT. The stage's list
ended at ``BUFx6f``, which drove them over the 55 ps slew bound in RVT or
left them before the window in LVT:

.. code-block:: text

   GROUP clkbuf_leaf_3__11208_   BUFx12_ASAP7_75t_L   n= 29 slow 323.1..324.9 slew 32.6
      BUFx12_ASAP7_75t_R     w=864 slew 38.2 setup 87.1 hold 10.2  slow 336.9..338.7  fast 203.7..205.6
      BUFx10_ASAP7_75t_R     w=756 slew 41.2 setup 87.1 hold 10.2  slow 335.2..337.0  fast 202.4..204.3
      BUFx6f_ASAP7_75t_R     w=540 slew 57.3 setup 87.1 hold 10.2  slow 335.1..336.9  fast 201.0..202.9
      BUFx6f_ASAP7_75t_L     w=540 slew 47.3 setup 87.1 hold 10.2  slow 320.8..322.6  fast 195.7..197.7

With the stage's own choices of R37 in place and the three read data groups
on ``BUFx10`` in RVT, the earliest leaves were ``u_walker``'s
``vector_base`` registers at 324.6 ps, and the latest were three
``u_scan.load_data_q`` registers at 354.6 to 355.2 ps on one ``BUFx8`` leaf
driver whose wire spans 35 um: 30.7 ps in all. The ``vector_base`` groups
could not move later, since each candidate took the hold of a scan shift
path between two of them (``u_walker.u_slot1.list_base[18]`` to
``list_base[16]``, 9.96 ps) under the 10 ps repair margin. A faster driver
of the ``load_data_q`` group brought the clock's latest leaf to the
``u_beam1.pending`` registers at 352.6 ps.

Change
======

* Buffers of a second list, ``BUFx8``, ``BUFx10`` and ``BUFx12`` in RVT and
  LVT (``BALANCE_SLOW_BUFFERS``), are tried for an early group only where no
  cell of the first list fits, so every choice that the first list makes
  stands.
* Where the clock still spreads over the target less the margin, the group
  that holds the latest leaf gets a faster buffer of no greater width from
  ``BALANCE_LATE_BUFFERS`` (LVT and SLVT), chosen for the lowest latest
  arrival of the clock. The leaves of the groups on the same input net are
  judged with it, the same slew, margins and window hold, and the change is
  taken back unless the clock's skew falls. Up to four rounds take the next
  latest group each.

A first form of the late step judged only the group itself. On the
derivative it sped one group and delayed its neighbour on the same input
net, and the clock's skew rose from 28.6 to 28.8 ps, so the step now judges
the neighbours and the whole clock.

Results
=======

The base's balance stage (``build/vse_tile/reports/9_balance.txt``):

.. code-block:: text

   clk   clkbuf_leaf_3__11208_   29 leaves   323.1 to  324.9 ps slow  BUFx12_ASAP7_75t_L  -> BUFx10_ASAP7_75t_R  now  335.2 to  337.0 ps
   clk   clkbuf_leaf_4__11208_   33 leaves   325.7 to  326.6 ps slow  BUFx12_ASAP7_75t_L  -> BUFx10_ASAP7_75t_R  now  338.0 to  338.9 ps
   clk   clkbuf_leaf_2__11208_   33 leaves   326.1 to  328.2 ps slow  BUFx12_ASAP7_75t_L  -> BUFx10_ASAP7_75t_R  now  338.5 to  340.7 ps
   clk   clkbuf_leaf_10__11219_   3 leaves   354.6 to  355.2 ps slow  BUFx8_ASAP7_75t_L   -> BUFx3_ASAP7_75t_SL  now  347.0 to  347.6 ps (latest)
   clk   clkbuf_leaf_2__11202_   11 leaves   352.2 to  352.6 ps slow  BUFx4_ASAP7_75t_L   -> BUFx4_ASAP7_75t_L  latest, no faster cell fits
   clk   slow  after   earliest  324.6  latest  352.6  mean  337.4  skew  28.0 ps (estimate)
   18 drivers changed, 27 nets routed again

``check_final`` on the final layout:

.. code-block:: text

   clk  slow  8706 leaves, insertion 324.5 to 352.6 ps (mean 337.4), skew 28.1 ps, u_walker.u_slot0.vector_base\[19\]$_DFFE_PP_/CLK to u_beam1.pending_dist\[20\]$_DFF_P_/CLK
   clk  fast  8706 leaves, insertion 195.1 to 216.5 ps (mean 207.2), skew 21.4 ps
   check_final: PASS

The base's whole sign-off, ``make REVISION=base signoff-revision
SIGNOFF_FLAGS=--record`` on the layout of 95ffb80, gave:

.. code-block:: text

   SIGNOFF PASS vse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS (+93.6 ps) and hold at FF (+3.8 ps) are those of R37, power at
TT is 141.22 mW, and the command's own ``clock_skew_ns`` reads 26.7 ps,
against 31.9 ps in R37. Every project check passed (``signoff: base, the
command and every project check passed``), ``check_final`` as above, and the
bump sweep's worst offsets read 2.30% on VDD and 2.56% on VSS, as in R37.
The base's final DEF has sha256 4ddb854b627cf622.

The final DEFs of eco3, eco4, the speed grade and the low-power revision are
byte for byte those of R37, since their stages find no early group that the
second list serves and no late step is due (eco4 27.0 ps; the speed grade
aims 1 ps inside the target). The derivative's late step moved two groups of
25 leaves, and its estimate fell from 28.6 to 28.0 ps:

.. code-block:: text

   clk   clkbuf_leaf_5__11201_    25 leaves   392.5 to  393.4 ps slow  BUFx8_ASAP7_75t_L  -> BUFx5_ASAP7_75t_SL  now  387.9 to  388.8 ps (latest)
   clk   clkbuf_leaf_10__11201_   25 leaves   391.3 to  393.1 ps slow  BUFx8_ASAP7_75t_L  -> BUFx8_ASAP7_75t_SL  now  383.9 to  385.7 ps (latest)
   clk   clkbuf_leaf_6__11201_    26 leaves   391.6 to  392.7 ps slow  BUFx8_ASAP7_75t_L  -> BUFx8_ASAP7_75t_L  latest, no faster cell fits
   clk   slow  after   earliest  364.7  latest  392.7  mean  380.8  skew  28.0 ps (estimate)

Not Run
=======

The derivative's new layout was not signed off in the working copy; its
sign-off is that of the release run (R39). The hold of the scan shift paths
between the ``vector_base`` and ``list_base`` groups keeps the stage from
moving them, and the 10 ps repair margin was not lowered for it.
