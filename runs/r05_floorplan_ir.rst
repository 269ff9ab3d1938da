.. ============================================================================
.. r05_floorplan_ir.rst
.. Outline, macro placement and power-grid drop estimate
.. ============================================================================

=====================================
R05 Floorplan and Power-Grid Estimate
=====================================

The floorplan of commit ecaa5f8 sizes the core for 46% starting utilization
at 1.6:1 from 37,824 cells (5,475.5 um2) and 21 macros (19,555.8 um2).

.. code-block:: text

   outline: core 295.110 x 184.680 um (54501 um2), die 299.430 x 189.000 um (56592 um2)
   bitmaps: channel 18.25 um for 532 532 532 532 pins, 22.09 um between pairs

The floorplan check passes every target (utilization 46.0%, halos, macro
orientations, channels of 18.22 to 18.27 um, 309 pins north and 320 west,
33.3% of M7 tracks reserved).

The power-grid stage solves the static drop of each rail at the typical
corner with the macros' power map of the specification (3 mW for each 256x128
and 2 mW for each other macro) and the cells' switching power from the
placement, fed at 18 bumps of 20 um pads on a 50 um grid.

.. code-block:: text

   ir: VDD worst drop 8.8 mV, 1.26% of 0.70 V, limit 3% (met) at u_dist.u_gate_beat.u_icg
   ir: VSS worst drop 7.1 mV, 1.02% of 0.70 V, limit 3% (met) at u_axi.u_gate_rdata.u_icg

The estimate rests on the kit's abstract SRAM views, which carry typical
timing only, and on activity estimated without the workload, so it is an
estimate. The sign-off drop is taken on the routed layout.
