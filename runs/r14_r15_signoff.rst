Runs r14 and r15: branch filter split moved, slew target tried
==============================================================

Both runs are clean ``make signoff`` runs at 8 threads, side by side. r14 is commit 802440a,
r13's flow with the branch filters' stage 2 adding 20 low bits of the sum. r15 is commit
b077fb9, which adds a slew target of 1.0 ns in repair (``SLEW_MARGIN`` 60 in place of 40).

Sign-off
--------

Both passed every sign-off check but the record, whose figures moved with the placement
region and the RTL::

    r14  fail wire_length_um: 2.6643e+06, recorded as 3.1109e+06 (within 6.22e+04)
    r14  fail power_mw: 62.619, recorded as 64.067 (within 1.28)
    r14  fail setup_slack_ns: 0.63255, recorded as 0.89783 (within 0.174)
    r14  SIGNOFF FAIL btx (not signed off): 28 passed; failed: record

==================== ============= =============
figure               r14           r15
==================== ============= =============
setup, slow          +0.633 ns     +0.622 ns
hold, fast           +0.054 ns     +0.044 ns
cell area            1,050,247 um2 1,050,211 um2
wire length          2.664 m       2.660 m
power, workload      62.6 mW       62.7 mW
global-route overflow 0            0
DRC, LVS             clean         clean
==================== ============= =============

Project checks
--------------

Scan shift, four-state, no TopMetal2, restart fanout (21 sinks at most) and the hand-off
views passed in both. The stage balance passed in both, on sign-off's parasitics:

================ ========== ==========
stage            r14 (ns)   r15 (ns)
================ ========== ==========
weakest          2.032      2.015
                 branch     branch
                 stage 1    stage 1
strongest        3.366      3.282
                 horner     gain
                 stage 2    stage 2
spread           1.334      1.267
================ ========== ==========

The clock report passed in r14 and failed in r15 at the slow corner, where a symbol
bank's clock pin came last::

    r14  clk_sample     6388     2.142     2.642     2.357     0.500
    r15  clk_sample     6388     2.150     2.772     2.351     0.622 insertion over 2.7 skew over 0.6
    r15  clk_sample earliest u_nco/cordic_stage6_vector_q[2]$_DFF_P_/CLK, latest u_sym_buffer/gen_bank[3].u_bank/u_macro/A_CLK

The tighter slew target narrowed the stage spread by 67 ps but moved the bank clocks,
which hang on the tree builder's macro tree behind the balancing step's delay chains, out
of the insertion and skew limits. The slew target went back to 1.5 ns, and r14's flow is
the final one. Its record was renewed from r14 with ``--record``.

Release run on r14
------------------

With the record renewed from r14 (commit da245b5), ``signoff run signoff/btx.toml
--release`` ran on r14's database from a checkout of da245b5, with the lock compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS btx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run r16 repeats the whole build from a clean checkout of da245b5 with ``make signoff
RELEASE=1`` (record r16). Its placement and tree databases are identical to r14's. Its
global-route database has another checksum, and its sign-off figures equal r14's.
