Run r13: placement region and calibrated wires, stopped in routing
===================================================================

Run r13 was a clean ``make signoff`` of commit 6d7d39d, the first with the datapath
region, the moved reset synchronizer, the trunk-clone guard and the wire values
calibrated against sign-off's extraction. It was stopped in its second detailed route,
once the flow's own extraction (scaled as sign-off scales it) had shown the stage balance.
``make ci`` on the same commit passed (7 of 7).

Placement
---------

The region held 40,338 shaper and gain cells, and the fabric reset synchronizer moved
to its registers::

    global_place_pre: datapath region (304.4 230.7) to (1497.7 925.8) um holds 40338 cells of 0.560 mm2
    global_place_post: u_rst_fabric_sync, 2047 um from the nearest register on clk_fabric, moved by (1712, 665) um
    trunk_clones: no trunk repeater cloned

Stage balance
-------------

No branch filter was split. Its stage 2 is now the strongest stage, and the weakest is a
Horner stage that the sizing pass could not lift:

================ ========== ========== ========== =============
stage            placed     tree       global     routed,
                 (ns)       (ns)       route (ns) extracted (ns)
================ ========== ========== ========== =============
horner_stage8    1.628      1.973      2.128      1.709
cordic_stage1    1.297      2.184      1.754      2.276
gain_stage1      1.745      2.440      1.751      2.273
branch_stage1    2.298      2.361      2.170      2.140
branch_stage2    4.048      3.945      3.706      3.712
branch_stage3    3.113      2.964      2.744      3.024
horner_stage6    3.647      3.475      3.032      3.358
ramp_stage11     3.505      3.409      2.825      3.407
================ ========== ========== ========== =============

On extracted wires six stages lay more than 1.5 ns above horner_stage8, the branch
filters' stage 2 by 2.0 ns. The weak stage ends on a gate with no larger size::

     1    0.080    1.056    0.905    8.232 ^ u_shaper/_10222_/Y (sg13g2_a22oi_1)
                   1.058    0.040    8.272 ^ u_shaper/gen_rail[1].horner_stage8_low_q[10]$_DFF_P_/D

Two changes followed, each in a run of its own. In r14 the branch filters' stage 2 adds
20 low bits of the sum in place of 16, which moves four bits of the final add out of stage
3. r15 adds to that a slew target of 1.0 ns in repair, so that single gates on long nets,
as above, are buffered.
