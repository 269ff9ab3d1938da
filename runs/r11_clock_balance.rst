.. ============================================================================
.. r11_clock_balance.rst
.. Clock skew of clk, the fourth and fifth attempts
.. ============================================================================

==============================
R11 Clock Balance After Route
==============================

R10 left the extracted tree of ``clk`` at 32.9 ps of skew at the slow corner,
against the 30 ps of Spec 8.9. The tree was read before this run. The
earliest leaves, ``u_scan.load_write[6]`` and ``[7]``, hang on
``clkbuf_leaf_78_clk``, a BUFx4 that drives those two flops over 0.6 um of
wire, and ``load_write[4]`` and ``[5]`` on the twin ``clkbuf_leaf_77_clk``.
The latest, ``u_beam1.pending_dist[4]``, sits behind the clock gate
``u_beam1.u_gate_pending``, so its branch has one level more (the gate) than
the ungated branches. Both paths share the root and the first three levels.

.. code-block:: text

   u_scan.load_write\[6\]$_DFF_P_/CLK      (SDFHx1)  net clknet_leaf_78_clk  fanout  2 len   0.6 arr 341.26
   clkbuf_leaf_78_clk/A                  (BUFx4)   net clknet_4_6__f_clk   fanout  6 len  98.0 arr 308.38
   u_beam1.pending_dist\[4\]$_DFF_P_/CLK (SDFHx1)  net clknet_leaf_3__11200_ fanout 12 len 17.7 arr 374.19
   clkbuf_leaf_3__11200_/A               (BUFx8)   net _11200_             fanout  5 len  33.4 arr 340.72
   u_beam1.u_gate_pending.u_icg/CLK      (ICGx8DC) net clknet_leaf_16_clk  fanout  5 len  28.5 arr 319.42

Of 8,704 leaves, only four arrived more than 30 ps before the latest, and 88
more than 27 ps before it, all in eleven leaf groups: the two lone pairs, two
single flops on BUFx4, seven groups of 11 or 12 flops on BUFx8, and the 33
flops that the bridge's acknowledge clock gate drives directly.

Attempt 4 set the tree builder's clock wire resistance and capacitance to
the values extracted from the routed clock nets of R10, 46.8 ohm/um and
0.150 fF/um over all 564 of them (22.5 ohm/um and 0.132 fF/um on the 69 nets
longer than 50 um), in place of the M5 values. The tree, the layout and the
skew came out identical to the last bit, because the tree builder takes no
wire setting: it balances on an estimate of its own (its message CTS-0912
reads 22.8 ps with "routing may add 21.0 ps").

Attempt 5 (commit 806e871) is a stage after routing, ``flow/clock_balance.tcl``, that acts on
the extracted arrivals instead. Each leaf group that starts more than 27 ps
before the latest leaf at either corner gets the weaker buffer, delay cell or
weaker clock gate of no greater width that brings it closest to the mean,
provided that the group stays inside the window at both corners, the slew
stays within 55 ps and setup and hold keep their 10 ps repair margins. The
cell stays where it is, and only its two nets are routed again. Its report:

.. code-block:: text

   clk   slow  before  earliest  341.3  latest  374.2  mean  363.2  skew  33.0 ps
   clk   u_ahb.u_bridge.u_gate_acknowledge.u_icg   33 leaves   344.8 to  346.2 ps slow  ICGx8DC_ASAP7_75t_SL     -> ICGx8DC_ASAP7_75t_R  now  363.6 to  365.0 ps
   clk   clkbuf_leaf_101_clk            11 leaves   342.8 to  343.1 ps slow  BUFx8_ASAP7_75t_L        -> BUFx4_ASAP7_75t_R  now  360.9 to  361.1 ps
   clk   clkbuf_leaf_77_clk              2 leaves   342.2 to  342.2 ps slow  BUFx4_ASAP7_75t_L        -> HB2xp67_ASAP7_75t_R  now  368.9 to  368.9 ps
   clk   clkbuf_leaf_78_clk              2 leaves   341.2 to  341.2 ps slow  BUFx4_ASAP7_75t_L        -> HB2xp67_ASAP7_75t_R  now  364.5 to  364.6 ps
   11 drivers changed, 17 nets routed again

The final stage, which extracts the layout again, then reads:

.. code-block:: text

   clk  slow  8704 leaves, insertion 347.4 to 374.2 ps (mean 363.4), skew 26.8 ps, u_ahb.u_regs.query_count\[14\]$_DFFE_PP_/CLK to u_beam1.pending_dist\[4\]$_DFF_P_/CLK
   clk  fast  8704 leaves, insertion 209.0 to 230.1 ps (mean 221.8), skew 21.1 ps, u_scan.u_extract0.queue_tail\[0\]$_DFFE_PP_/CLK to u_beam0.entry_id\[0\]$_DFFE_PP_/CLK
   check_final: PASS

The table below compares the stage's figures with R10's.

=================================  ============  ============
Figure                             R10           R11
=================================  ============  ============
clk skew, slow (ps)                32.9          26.8
clk skew, fast (ps)                23.0          21.1
clk insertion, slow (ps)           374.2         374.2
Setup, slow, flow (ps)             +76.4         +76.4
Hold, fast, flow (ps)              +10.1         +9.5
Cells resized                      --            11
Nets routed again                  --            17
Router markers                     0             0
Stage time (s)                     --            43
=================================  ============  ============

The three earlier attempts are in R10: the bound of 30 ps, a bound of 20 ps,
and the clock nets routed first. Sign-off's timing groups were run on this
layout before the whole run (``--only slack,corners,clocks,electrical,parasitics``).
