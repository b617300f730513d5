Run r08: make signoff from a clean checkout, RTL freeze
=======================================================

``make signoff NUM_CORES=8`` on a clean clone of commit 1076573, the RTL freeze. It
synthesized, placed, built the trees, routed and wrote the GDS in 62 minutes, ran the
full sign-off in 25 minutes and then every project check (93 minutes in all). Run r07, the same flow on
the RTL before the Booth change, was stopped during its clock tree stage once that
change was made.

.. image:: img/r08_final.png

Changes against r06:

- The Booth digit registers no longer hold copies of other registers, which
  synthesis had merged (the sign bits of step B's digits with ``mu_delay_q[6]``,
  and each top digit with the sign below it).
- The core Metal5 grid is out again, which removes the 28 TopVia1 faults of r06.
- The clock tree's buffers and nets are kept from repair during global routing,
  because repair had cloned a clk_fabric trunk buffer in r06.
- The functional setup pass after the tree aims at 2.8 ns instead of 2.2 ns.

Sign-off:

.. code-block:: text

  PASS  electrical   19 of 19 items passed
  FAIL  slack        38 of 39 items passed
          fail hold/func/fast_1p32V_m40C: -0.009662 ns (at least 0), u_sym_buffer/gen_bank[2].u_bank/ren_q$_DFF_P_/Q
               to u_sym_buffer/gen_bank[2].u_bank/u_macro/A_REN; 1 of 14208 endpoints miss, by 0.009662 ns in all
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  OPEN  rtl          4 of 6 items passed
          fail registers: 719 of 7753 registers' next states differ from the RTL: u_desc_queue.read_stage_word_q[0], ...
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  FAIL  record       14 of 18 items passed
  SIGNOFF FAIL btx (not signed off): 26 passed; failed: slack, record; open: rtl

The record check compared against r05's figures. They were renewed from this run
with ``--record`` afterwards.

=============================== ================ ================ ================
figure                          r05              r06              r08
=============================== ================ ================ ================
setup, func, slow               +0.815 ns        +0.508 ns        +0.609 ns
hold, worst                     +0.045 ns        +0.033 ns        -0.010 ns
electrical misses (pins)        26               0                0
gate-level runs                 0 of 24          24 of 24         24 of 24
power, workload, typical        not measured     66.3 mW          66.6 mW
IR drop, worst rail             not measured     0.073%           0.100%
DRC                             0                28               0
rtl registers not proved        0                958              719
clk_sample skew, slow           0.33 ns          0.41 ns          0.37 ns
clk_fabric skew, slow           0.25 ns          0.64 ns          0.67 ns
stages over 1.5 ns              9                2                17
restart copies, most sinks      21               22               21
placed standard cells           71,331           73,087           74,436
=============================== ================ ================ ================

What this run shows:

- The hold miss is one SRAM pin, 9.7 ps short at the fast corner. The flow's own
  hold repair works on estimated parasitics with a 0.03 ns margin. A delay cell on
  that net by an ECO on the routed database is the fix.
- The larger margin of the functional setup pass did harm. It took 25 minutes and
  left 1,887 rebuffer cells against 602 in r06, strung in chains of buf_1 on side
  paths. cordic_stage6 fell from 2.34 ns in r06 to 1.32 ns, and 17 stages are now
  over the balance limit against 2 in r06. The next run goes back to 2.2 ns and
  removes rebuffer chains after the pass.
- clk_fabric's skew did not come from the cloned trunk buffer alone. Its earliest
  sinks are still the fabric reset synchronizer at 1.195 ns against a mean of
  1.696 ns. They sit on the first trunk buffer beside the clock pin, and the tree
  balance only delays gated branches and SRAMs.
- The rtl check proves more registers than in r06. Its remaining unpaired
  registers are unpacked delay lines that synthesis flattens into one vector,
  constant bits that it removes and one merged pair (level[6] and full). Bounded
  checks of the synthesized modules against the RTL from reset, run with Yosys's
  sat, found no difference in desc_queue, desc_cdc, ahb_regs, sym_buffer,
  burst_ctrl, slot_timer, nco and ramp_gain. The mixer's check timed out and the
  shaper's was not run.

Project checks in the same ``make signoff``: scan shift PASS (919 flops on each
clk_sample chain, 577 on clk_fabric, 0 wrong bits), four state PASS, no TopMetal2
PASS, restart fanout PASS (21 of 24), utilization 59.1% after routing, clock report
FAIL (clk_fabric 0.667 ns at the slow corner), stage balance FAIL (17 stages over).
