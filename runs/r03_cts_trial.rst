Run r03: clock-tree trial on the placed design
==============================================

A clock-tree trial on the placed database of the span-8 development placement, to
measure insertion delay and skew per domain early (design review R9). We ran the
flow's tree step (``make cts-trial`` and the stock ORFS step) at the slow corner,
with placement parasitics. Figures are from ``report_clock_latency``:

============ ======================== ==================== ==============
domain       tree                     insertion (ns)       skew (ns)
============ ======================== ==================== ==============
clk_sample   stock, CTS_BUF_DISTANCE  2.39 to 3.14         0.75
clk_sample   buf_16 trunk, buf_8 leaf 2.26 to 2.97         0.71
clk_fabric   stock                    1.84 to 2.63         0.79
clk_fabric   buf_16 trunk, buf_8 leaf 1.78 to 2.59         0.81
limit                                 2.7                  0.6
============ ======================== ==================== ==============

Both trees miss both limits. The buffer-by-buffer paths show three causes:

- About 0.75 ns passes before the root. The port's specified sg13g2_buf_2 driver
  drives about 0.15 pF of wire from the south-west pins, then a repair buffer.
- The tree builder makes a binary tree ten levels deep of chained sg13g2_buf_16,
  where the plan assumes five levels of fanout 8. That costs about 1.65 ns.
- Gated branches and the SRAM clock pins are balanced coarsely. The latest sinks
  are the bank write registers (``gen_bank[2].u_bank/din_q``).

The fix is the plan's own structure: a sg13g2_buf_16 at the clock pins, a placed
trunk to the centre of each domain's sinks, and an 8-way tree below it built with
``clock_tree_synthesis -clk_nets`` on the tap nets. That work belongs to the first
routed pass and is not in this run.
