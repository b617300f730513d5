Run r02: full RTL at span 6 through placement
=============================================

The first placement of the full design at ``SPAN = 6``, with the flow of commit
ab6f806 (``make place``, 6 threads). The floorplan generator sized the core from the
synthesized area with scan flops.

.. image:: img/r02_place_span6.png

The four symbol banks sit as a 2 x 2 block on the north edge with their pin edges
facing the 82 um channel, and the descriptor SRAM lies flush with the south-east
corner. The cells spread evenly at 55% with no empty region.

============================ ==================================
figure                       value
============================ ==================================
die                          1802.10 x 1441.68 um (1.25:1)
core utilization, floorplan  54.1%
core utilization, placed     55.5%
standard cells placed        68,492 (986,370 um2)
macros                       5 (412,060 um2)
scan flops, chains           all flops, 8 chains
============================ ==================================

Setup at the slow corner with placement parasitics and ideal clocks, read with the
functional mode's case analysis (``SIGNOFF_MODE=func``):

============ ======== ======== ==============================================================
clock        WNS (ns) TNS (ns) worst path
============ ======== ======== ==============================================================
clk_sample   -1.166   -3.57    u_sym_buffer/discard_total[1] to gen_bank[0].u_bank/men_q
clk_fabric   +5.429            u_ahb_regs/data_index_q[0] to ahb_hrdata[12]
============ ======== ======== ==============================================================

The clk_sample misses are the bank enables. The path crosses the bank block on
weakly driven nets (an sg13g2_buf_1 into 0.21 pF with a 1.32 ns slew, then an
o21ai_1 at 1.21 ns), because the flow repairs only slew and load at placement and
repairs setup after the clock tree. The same RTL at span 8 (trial placement of the
flow's development) came out at +0.698 ns on its worst functional path. The 5%
bound of the trial-netlist stage (-0.43 ns) is therefore missed on this run by the
enable paths alone; timing repair after the tree is expected to clear them, and the
routed run will tell.

Stage balance (``scripts/stage_balance.tcl`` on this database) grouped the
arithmetic stage registers by name:

::

  worst stage slack 1.429 ns, limit 1.50 ns above it, 9 stages over
  branch_stage2 1.429   horner_stage5 1.482   horner_stage4 1.607
  horner_stage2 4.083   mixer_stage3 4.305    ramp_stage9 4.260   (over)

The spread is 2.9 ns against the 1.5 ns limit (design review R7). The RTL stages are
being rebalanced; several stage registers also came out of synthesis named after
the nets they drive and were not grouped.
