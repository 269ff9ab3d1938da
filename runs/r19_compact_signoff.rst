.. ============================================================================
.. r19_compact_signoff.rst
.. Sign-off of the compact derivative
.. ============================================================================

=====================================
R19 Sign-off of the Compact Tile
=====================================

The derivative was built to GDS with ``make REVISION=compact backend`` and
signed off with ``make REVISION=compact signoff-revision
SIGNOFF_FLAGS=--record``, which runs ``signoff/vse_tile_compact.toml`` with the
locked limits, the derivative's own feed points and both modes, then the
project's checks: the scan shift self-test and shift through all 16 chains,
``check_final``, ``check_handoff``, the port list against eco3's final
netlist, the floorplan check at the derivative's targets and the four-state
reset check on eco3's patched RTL. The final netlist was proved equal to
eco3's patched RTL by ``make REVISION=compact eco-equiv``, and the same job
with the base's final netlist fails at ``ahb_hrdata[1]``
(``tools/excerpts/compact_equiv.txt``). Both runs were on the working copy,
whose flow files equal those of the commits named in
``runs/signoff/r19_compact_signoff.txt``.

The first run, on the floorplan F2 of R18 with the base's M8 and M9 mesh,
passed every check but the drop. VDD read 5.00% at
``u_filter.u_visited1_3.u_mem``, the easternmost visited bank, 53 um past
the last VDD bump column, where each bank draws 7.5 mW with its view's own
power. Every other project check passed. The second run, with the M8 and M9
straps of Spec 10.4, gave SIGNOFF PASS with 28 checks and every project
check.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1171 s
           fail drop/VDD: 5.0001 % (at most 3), 35 mV at u_filter.u_visited1_3.u_mem (273.424, 107.664)
   ...
   PASS  ir           2 of 2 items passed, 817 s
           note: static, with ideal supplies: VDD at the 153 points of power.sources; VSS at the 144 points of power.sources
   SIGNOFF PASS vse_tile_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ports: PASS (39 ports, 629 bits)
   floorplan: PASS

The table below sets the derivative's sign-off figures beside those of eco3
(R16, whose final layout R17 rebuilt byte for byte). Skew and insertion are
``check_final``'s at the register and macro clock pins.

=================================  ==============  ==============
Figure                             eco3 (R16)      Derivative
=================================  ==============  ==============
Die area (um2)                     56,613          50,174
Core (um)                          295.218 x       277.668 x
                                   184.680         173.610
Placed cells                       45,126          44,998
Cell area (um2)                    6,722.4         6,721.4
Wire length, M2 (um)               56,057          58,436
Wire length, M3 (um)               99,444          101,103
Wire length, M4 (um)               122,014         118,253
Wire length, M5 (um)               76,539          87,532
Wire length, M6 (um)               188,254         188,724
Wire length, M7 (um)               18,244          20,782
Wire length, all (um)              560,552         574,831
Global-route overflow              0               0
Setup, SS (ps)                     +83.8           +52.9
Hold, SS (ps)                      +29.7           +28.8
Setup, FF (ps)                     +238.2          +219.4
Hold, FF (ps)                      +8.0            +8.7
Static drop, VDD                   2.02%           2.39%
Static drop, VSS                   1.58%           1.39%
Skew, clk, SS (ps)                 26.6            28.5
Insertion, clk, SS (ps)            374.3           347.9
SLVT share                         4.2%            3.1%
Power, workload, TT (mW)           141.57          141.56
=================================  ==============  ==============

Setup lost 31 ps. The worst path at SS runs from the walker's insert
register ``u_walker.u_slot1.insert_id[1]`` into the beam's compare of all 16
entries (``u_beam1.pending_below[7]``), where eco3's worst was a result-link
port path at +83.8 ps and its worst beam path +92.3 ps. The placer put the
beams between the western bitmap pairs, beside the walker's band. The wider
straps took a third more of M8 and M9, which carry no signals.

The deck ran on 105 of the die's 522 windows, as for every configuration, so
DRC is a sample. The macros' power and the drop rest on the SRAM views'
tables and the assumed power of Spec 8.7, so both are estimates. Whether
the faster clock tree (insertion 26 ps shorter) suits a chip whose other tiles
are the base's is left to the chip, which gets the insertion from each
tile's timing views.
