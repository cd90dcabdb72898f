Bank clock balance
==================

The bank's tree had 74 to 91 ps of skew, and its request link's port
registers sat on the mean at SS but up to 27.9 ps late at FF on extracted
parasitics. The tree builder put the 12 clock gates on one tree and the 770
ungated registers, every port register among them, on another, matched to
the gates by six BUFx12f at the clock port. The ungated tree's last level
drove up to 16 leaf buffers over a quarter of the bank::

     9   45.1   55.8   43.3  208.9 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)     SS
               105.6   29.7  238.5 ^ clkbuf_leaf_44_clk_regs/A (BUFx12f_ASAP7_75t_L)    SS: 29.7 ps of wire
               100.6   31.2  154.3 ^ clkbuf_leaf_44_clk_regs/A (BUFx12f_ASAP7_75t_L)    FF: 31.2 ps of wire
     1    2.5   41.0   32.2  223.9 ^ u_gate_a.u_icg/GCLK (ICGx1_ASAP7_75t_R)            SS
     1    2.9   20.3   15.9  127.4 ^ u_gate_a.u_icg/GCLK (ICGx1_ASAP7_75t_R)            FF

Wire delay is the same at both corners, while the ICG's delay halves from SS
to FF, so the ungated branch met the gated ones at SS and came 12 to 21 ps
after them at FF.

The fix gives the ungated registers a root buffer of their own
(``clk_ungated_root``, BUFx2_ASAP7_75t_R, 30.8 / 15.0 ps at SS / FF against
32.7 / 14.9 ps for the ICG), so the tree builder balances 13 alike sinks, and
limits sink clusters to six registers within 45 um. An ICG held open would
match exactly, but OpenSTA passes no rising edge through an ICG whose enable
is tied high, so every stage would leave those registers untimed; that was
tried in a timing session and dropped.

Figures on the same placement, one corner loaded at a time:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Skew at global route, SS / FF
     - 84.1 / 75.0 ps
     - 54.9 / 36.6 ps
   * - Request-link port registers at FF, global route
     - +16.4 ps mean (-9.5 to +26.3)
     - +2.0 ps mean (-8.3 to +12.7)
   * - Hold buffers, tree stage / global route
     - 2,837 / 1,104
     - 2,423 / 148
   * - Final database: cells, utilization
     - 23,750, 64.0%
     - 22,398, 62.9%
   * - Final database: setup, hold (flow's report)
     - -4.6 ps, +10.5 ps
     - +13.4 ps, +12.2 ps
   * - Sign-off
     - PASS, +6.0 ps, +9.8 ps, 31.5 mW
     - PASS, +4.8 ps, +12.2 ps, 32.5 mW

The SS skew at the tree stage stays at 57.0 ps because of one register
(``a_forward[2]``), which the tree builder hung on an upper-level buffer; the
other 3,431 span 45.3 ps. The bank's mean register arrival falls by about
18 ps at SS, which the top reads from the new timing model. Equivalence, scan
and gate-level simulation of the new tree ran in the bank's sign-off and pass.
