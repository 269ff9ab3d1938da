.. ============================================================================
.. r27_power_breakdown.rst
.. Power breakdown and macro access duty of the base
.. ============================================================================

===============================
R27 Base Power Breakdown
===============================

The power of the base's final layout was broken down at the workload before
any change for the low-power revision (Spec 12.2). The layout was rebuilt on
commit 373767d with ``make REVISION=base backend``, and its final DEF and GDS
equal R26's byte for byte (``d5bf17288a195fba`` and ``d4e72823140eb458``).
The sign-off command's power check then ran alone with
``signoff run signoff/vse_tile.toml --only power``, which passed its 4 items in
234 s with ``power_mw`` 141.37, the figure of R26. ``scripts/power_breakdown.py``
read that check's instance table and activity with the final netlist (``make
power-breakdown`` runs both steps). Its totals equal the command's own groups
and ``power_mw`` to 0.001 mW.

The SRAM views draw 81.5 mW and the specification's fixed macro power adds
50.0 mW, so the 21 macros take 131.5 of the 141.4 mW. Almost all of a view's
power is internal power on its clock pins, 2.69 mW for each pin at 1.0 GHz,
because the kit's Liberty charges 1.345 pJ on every clock edge whatever the
enables do. The standard cells draw 9.8 mW.

.. code-block:: text

   1  Power by kind
   
   kind                              count   internal  switching    leakage      fixed      total
   SRAM fakeram7_64x256                  3      8.071      0.229      0.387      6.000     14.687
   SRAM fakeram_256x128                  8     21.537      0.552      1.031     24.000     47.120
   SRAM fakeram_256x64                   2      5.384      0.001      0.258      4.000      9.643
   SRAM fakeregfile_128x64               8     43.042      0.000      1.031     16.000     60.074
   clock network                       564      0.980      1.606      0.003          -      2.590
   registers                          8764      3.728      0.355      0.004          -      4.087
   combinational logic               35663      0.816      2.334      0.022          -      3.172
   rest (fill, taps, decaps, ties)  131963      0.000      0.000      0.000          -      0.000
   total                            176975     83.559      5.078      2.736     50.000    141.372
   sign-off power_mw                                                                      141.372
   difference                                                                               0.000

The units' figures give each cell without a hierarchical name to the unit of
the first named instance that its output reaches. The filter's 60.2 mW are
its eight visited banks, and the scan unit's 49.3 mW its eight bitmaps.

.. code-block:: text

   unit                     macros  registers      clock      logic      total
   u_filter                 60.074      0.072      0.001      0.035     60.183
   u_scan                   47.120      0.877      0.011      1.296     49.304
   u_walker                 19.282      0.863      0.005      0.474     20.624
   u_intake                  5.048      0.041      0.005      0.087      5.181
   u_dist                    0.000      1.313      0.014      0.781      2.108
   u_axi                     0.000      0.630      0.017      0.388      1.035
   u_beam1                   0.000      0.120      0.006      0.052      0.179
   u_beam0                   0.000      0.081      0.004      0.036      0.121
   u_ahb                     0.000      0.062      0.002      0.012      0.076
   u_result                  0.000      0.019      0.001      0.004      0.024
   u_reset                   0.000      0.007      0.000      0.000      0.007
   clock tree                0.000      0.000      2.524      0.000      2.524
   (no named load)           0.000      0.000      0.000      0.008      0.008
   (not in netlist)          0.000      0.000      0.000      0.000      0.000
   total                   131.524      4.087      2.590      3.172    141.372

Each macro's duty is the share of the workload's 8,224 ns with its enable
high, from the same check's activity. The last column is the script's
estimate of the view's power if its clock pulsed only in those cycles. It is
derived from the duties and is no sign-off figure.

.. code-block:: text

   macro                          cell                clock toggle/ns clock mW enable     duty   we_in  view mW estimate
   u_filter.u_visited0_0.u_mem    fakeregfile_128x64  rclk      2.000    2.690 ren_in   0.0049       -
                                                      wclk      2.000    2.690 wen_in   0.0827            5.509    0.364
   u_filter.u_visited0_1.u_mem    fakeregfile_128x64  rclk      2.000    2.690 ren_in   0.0800       -
                                                      wclk      2.000    2.690 wen_in   0.1578            5.510    0.769
   u_filter.u_visited0_2.u_mem    fakeregfile_128x64  rclk      2.000    2.690 ren_in   0.0015       -
                                                      wclk      2.000    2.690 wen_in   0.0793            5.509    0.346
   u_filter.u_visited0_3.u_mem    fakeregfile_128x64  rclk      2.000    2.690 ren_in   0.0058       -
                                                      wclk      2.000    2.690 wen_in   0.0837            5.509    0.370
   u_filter.u_visited1_0.u_mem    fakeregfile_128x64  rclk      2.000    2.690 ren_in   0.0101       -
                                                      wclk      2.000    2.690 wen_in   0.0568            5.509    0.309
   u_filter.u_visited1_1.u_mem    fakeregfile_128x64  rclk      2.000    2.690 ren_in   0.0009       -
                                                      wclk      2.000    2.690 wen_in   0.0475            5.509    0.259
   u_filter.u_visited1_2.u_mem    fakeregfile_128x64  rclk      2.000    2.690 ren_in   0.0176       -
                                                      wclk      2.000    2.690 wen_in   0.0643            5.510    0.350
   u_filter.u_visited1_3.u_mem    fakeregfile_128x64  rclk      2.000    2.690 ren_in   0.0088       -
                                                      wclk      2.000    2.690 wen_in   0.0555            5.509    0.302
   u_intake.u_query_store.u_mem   fakeram7_64x256     clk       2.000    2.690 ce_in    0.3843  0.0039    3.048    1.392
   u_scan.u_bitmap0.u_mem         fakeram_256x128     clk       2.000    2.690 ce_in    0.5342  0.0311    2.931    1.677
   u_scan.u_bitmap1.u_mem         fakeram_256x128     clk       2.000    2.690 ce_in    0.5342  0.0311    2.945    1.691
   u_scan.u_bitmap2.u_mem         fakeram_256x128     clk       2.000    2.690 ce_in    0.5342  0.0311    2.881    1.627
   u_scan.u_bitmap3.u_mem         fakeram_256x128     clk       2.000    2.690 ce_in    0.5342  0.0311    2.854    1.600
   u_scan.u_bitmap4.u_mem         fakeram_256x128     clk       2.000    2.690 ce_in    0.5342  0.0311    2.870    1.616
   u_scan.u_bitmap5.u_mem         fakeram_256x128     clk       2.000    2.690 ce_in    0.5342  0.0311    2.882    1.628
   u_scan.u_bitmap6.u_mem         fakeram_256x128     clk       2.000    2.690 ce_in    0.5342  0.0311    2.898    1.644
   u_scan.u_bitmap7.u_mem         fakeram_256x128     clk       2.000    2.690 ce_in    0.5342  0.0311    2.858    1.604
   u_walker.u_cand_queue0.u_mem   fakeram_256x64      clk       2.000    2.690 ce_in    0.0635  0.0376    2.821    0.300
   u_walker.u_cand_queue1.u_mem   fakeram_256x64      clk       2.000    2.690 ce_in    0.1561  0.0846    2.823    0.550
   u_walker.u_list_buffer0.u_mem  fakeram7_64x256     clk       2.000    2.690 ce_in    0.0126  0.0063    2.819    0.163
   u_walker.u_list_buffer1.u_mem  fakeram7_64x256     clk       2.000    2.690 ce_in    0.0073  0.0036    2.819    0.149
   total (21 macros)                                                                                     81.524   18.710

Every bitmap is enabled in 53.4% of the cycles, because the eight are read
together on each cycle of a scan. The visited banks are written in 62.8% of
the cycles summed over the eight, against 13.0% for reads, because a slot's
clear writes every word of its four banks. Gating each macro clock by its
enables would bring the views from 81.5 to about 18.7 mW and the tile to
about 79 mW, with no other change. The standard cells could give at most a
few mW, so the plan of Spec 12 gates the macro clocks and changes nothing
else.
