Run r12: gain stages moved, branch filter spread
================================================

Run r12 is a clean ``make signoff`` of commit ebb6bb2 at 8 threads, from an empty build
folder, in 76 minutes. It is the first run with the gain's block sums in stage 1 and the
die taken as the frozen outline.

.. image:: img/r12_units.png
   :width: 420

Sign-off
--------

Every sign-off check passed except the record, whose figures moved with the RTL and the
placement::

    fail excepted_endpoints: 2078, recorded as 2066 (within 0.02)
    fail power_mw: 66.138, recorded as 64.067 (within 1.28)
    fail setup_slack_ns: 0.59569, recorded as 0.89783 (within 0.174)
    SIGNOFF FAIL btx (not signed off): 28 passed; failed: record

Scan shift, four-state, no TopMetal2, restart fanout (21 sinks at most) and the clock
report passed. The stage balance failed.

Stage balance
-------------

The gain stages now lie 0.44 ns apart, where r11 had them 1.53 ns apart:

================ ========= ========= =========== ===========
stage            r11 (ns)  r12 (ns)  r12 placed  r12 routed
                 routed    routed    estimate    estimate
================ ========= ========= =========== ===========
gain_stage1      3.138     2.351     1.815       1.756
gain_stage2      1.608     2.787     2.719       2.794
branch_stage2    2.148     0.596     0.041       0.582
================ ========= ========= =========== ===========

The routed columns use sign-off's parasitics, the others the flow's estimates with ideal
clocks (placed) or the tree (global route). branch_stage2 of one branch filter
(``gen_rail[1].gen_branch[1]``) fell to 0.596 ns, and 28 other stages now lie more than
1.5 ns above it::

    branch_stage1_row_q[178]   875.6  1225.5
    _2879_ / _2884_            921.2  1089.4
    _2878_ / _2928_ / _2929_  1408.4  1225.5
    branch_stage2_low_q[6]    1467.5  1391.8
    branch_stage1, this branch: x from 31 to 1779 um, median 1538 um

The path from stage 1 to stage 2 crosses about 500 um three times, with an xnor2_1
driving 0.10 pF at a 1.3 ns slew. Stage 1 registers of one branch lie across the whole
die width, so placement, not the stage's logic depth, decides this stage. In r11 the same
stage had 2.148 ns.

Not run
-------

The hand-off views were not built in this run (the target came later).
