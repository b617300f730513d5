Run r11t: placement and clock-tree trials on r11's databases
============================================================

Two faults seen since run r08 were traced to their causes: branch-filter stage
registers placed 1.3 to 1.8 mm from their logic, and fabric registers that the tree
builder hung ahead of every tree level. We took r11's database after pin placement
(``3_2_place_iop.odb``, same netlist and floorplan) through global placement in ten
variants, and the final flow through detailed placement and the clock tree, at 4
threads. Nothing was routed.

Branch filters split around the bank block
------------------------------------------

``scripts/register_nets.tcl`` (``make register-nets``) lists the registers of a unit
by the distance to the logic on their D and Q pins, through buffers. On r11's placed
database the worst are stage-1 registers of rail 1, branch 1, which sit on one side of
the bank block while their logic is on the other::

    hpwl_um  reach_um reps pin register, then the logic it meets
     1777.2    1778.8    1 D   .../gen_rail[1].gen_branch[1].u_branch/branch_stage1_row_q[35] <- .../_5000_
     1807.9    1789.0    1 Q   .../gen_rail[1].gen_branch[1].u_branch/branch_stage1_row_q[176] -> .../_2942_

The scan chains, the bank-channel region, the restart copies and the clock gates do
not pull them. The chains are stitched after global placement and the branch
registers have neither a gate nor a restart load, and the region holds only 1,140
symbol-buffer cells. Global placement itself splits the filter: half of its 2,900
cells sit in the pocket west of the bank block and half in the pocket east of it
(x from 16 to 1,783 um). The placer ran out of white space, as its own lines show::

    [INFO GPL-0076] Removing fillers, count: Before: 4477, After: 0 (-100.00%)
    [INFO GPL-0079] New target density: 0.6113487

At a density of 0.60 the 0.98 mm2 of cells need 1.63 mm2, and the core under the
bank block has 1.57 mm2, so the placer filled the two pockets beside the block. The
shaper lies next to the block and its flow runs from the history in the west to the
Horner stages in the east, so one of its filters ended up half in each pocket. Runs
r08 and r09 placed the same filter the same way, and r09's slew miss was on it.

Every variant below is global placement alone, measured on the shaper's 3,039
registers:

================================= ========= ========= ============= ==============================
variant                           over 400  over 800  length (mm)   what is split
================================= ========= ========= ============= ==============================
r11 (density 0.60)                374       131       839.5         branch r1b1
no timing-driven mode             405       87        748.6         branch r1b1
no routability mode               386       38        733.8         branch r1b1, less
density 0.70                      323       40        681.8         branch r1b1, less
density 0.80                      225       32        629.8         r1b1 stage 3 (17 stages over)
branch region, west, 0.60         426       117       848.7         Horner stages
branch region, centre, 0.70       407       133       778.5         Horner stages
shaper region, 0.60               157       37        619.5         ramp and gain
shaper region, 0.70               176       29        580.6         ramp and gain
shaper and ramp region, 0.70      173       12        565.4         none
================================= ========= ========= ============= ==============================

Hard blockages in the two pockets made the placer diverge (GPL-0307). The density
alone moved the split into the filter's third stage: at 0.80 that stage's adder ran
across the die and 17 stages were over the stage balance after the tree. A region
for part of the datapath pushed the rest around the block. The flow now places at a
density of 0.70, and during global placement a region holds the shaper and the ramp
and gain under the bank block (``flow/global_place_pre.tcl``). The region is removed
after global placement, as the bank channel's is.

Far fabric registers and the trunk copy
---------------------------------------

The tree builder clusters the sinks of each clock net it starts from and copies the
net's driver for any group beyond its reach. Run on r08's placed database with its
debug output, it reads::

    [DEBUG CTS-clock gate cloning] Threshold = 1470650
    [DEBUG CTS-clock gate cloning] Found 2 clusters
    [DEBUG CTS-clock gate cloning] Creating clone clone_1_clk_fabric_trunk_517525 from clk_fabric_trunk_517525

The copy of the last fabric trunk repeater was placed at the west edge, fed from the
fifth trunk stage, and clocked the two flops of the fabric reset synchronizer, which
the placer had left at its reset pin, 1,782 um from the nearest other fabric register.
On r11's placement the synchronizer was 1,401 um away and the builder found one cluster, so
r11 has no copy and nothing was padded. The synchronizer then hung on a 1.4 mm leaf,
0.37 ns late on placement estimates. The trial placements put it 1.8 to 2.1 mm away,
beyond the reach.

A reset synchronizer with no register of its clock within 400 um is now moved to
the centre of those registers right after global placement
(``flow/global_place_post.tcl``). The sample synchronizer stays by its pin, where
mixer registers sit. ``flow/trunk_clones.tcl`` stops the flow after the tree if a
trunk repeater has been copied, and ``flow/clock_early.tcl``, which padded early
free registers with delay cells, is gone. The guard fails on r08's tree database with
the builder's own copy, and ``make test-trunk-clones`` fails it on a copy made by
``tests/cases/trunk_clone.tcl``::

    trunk_clones: the tree builder cloned a trunk repeater for sinks far from the rest
    of their clock: clone_1_clk_fabric_trunk_517525 (copy of clk_fabric_trunk_517525, 2 loads)

Results
-------

Figures after the tree are placement estimates at the slow corner. The global-route
figures come from one ``global_route`` on the placed database with the routing
layer adjustments of ``flow/global_route_pre.tcl``.

=================================== ================ ================
figure                              r11              r11t
=================================== ================ ================
branch stage registers over 400 um  85               8
branch stage registers over 800 um  42               0
worst branch register reach         1,789 um         593 um
shaper registers over 800 um        131              15
shaper register-to-logic length     824.4 mm         589.5 mm
global-route wire length, overflow  3.917 m, 0       3.432 m, 0
stage balance after the tree        1.375, 2 over    2.186, 1 over
worst functional setup, clk_sample  +1.103 ns        +0.853 ns
clk_fabric skew, latest arrival     0.479, 2.439 ns  0.313, 2.219 ns
clk_sample skew, latest arrival     0.338, 2.718 ns  0.414, 2.806 ns
trunk copies                        none (r08: one)  none
=================================== ================ ================

Of the eight branch registers still over 400 um, three take a history bit straight
into a stage register, so their reach is the history's fan-out to eight filters, and
five in branch 3 sit 410 to 530 um from their logic. The one stage
over the balance is ``branch_stage2``, 69 ps too strong (3.755 ns against the worst
stage's 2.186 ns), where r11 had ``gain_stage1`` and ``horner_stage7`` over.

Not run
-------

Nothing was routed, so neither sign-off nor the stage balance on extracted wires has
seen the new placement. Three figures are worse than r11's after the tree:

* Functional setup on clk_sample is 0.25 ns lower, on a descriptor-queue path that
  the stage pass does not size.
* clk_sample insertion reads 2.806 ns against r11's 2.718 ns on placement estimates.
  r11 ended at 2.55 ns on extracted wires, under the 2.7 ns limit.
* With scan_en and test_mode free, as the flow times them, scan_en reaches the bank
  capture registers with -0.685 ns (r11: +0.241 ns), and the first repair after the
  tree took 407 s on the longer test_mode paths to the moved fabric synchronizer.
  Sign-off holds both controls constant in each mode, so it does not time them.
