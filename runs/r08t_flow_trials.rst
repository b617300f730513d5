Run r08t: flow trials on r08's placement
========================================

Run r08 left three misses that the flow, not the RTL, decides: 17 arithmetic stages
over the stage balance, clk_fabric skew of 0.667 ns and one hold endpoint 9.7 ps
short. We took r08's placed database (same netlist) through the tree stage again with
three variants of the functional setup pass, and carried the best one to GDS and
through sign-off's timing and clocks checks. A hold ECO was tried on r08's final
database.

Cause
-----

The functional pass at 2.8 ns strung rebuffer chains on side paths. In r08's tree
database 1,887 rebuffer cells form chains of up to 48 cells, 47 of them longer than
ten. The chains slow the stages beside them, and the pass then gives up on them::

    final |   0 |  715 | 1877 |   0 |  254 | +1.2% |  1.065 | -100.2 | 0.0 | 325 | ...bank_capture_q[10]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The fabric reset synchronizer sits by its pin in the west. The tree builder drives its
two registers from ``clone_1_clk_fabric_trunk_5``, a copy of the last trunk buffer fed
from the trunk's fifth stage, so they skip every level of the tree. In r08 the copy
is made inside ``clock_tree_synthesis`` (seen by running the tree step alone). The
placement estimate made that path slow (1.70 ns, on time), and extraction made it
fast (1.195 ns, 0.5 ns early).

Trials
------

t1
    2.2 ns margin with buffering, then every chain of four or more new rebuffer cells
    removed and a zero-margin pass (496 rebuffer cells, 358 removed).
t2
    2.8 ns with the same removal. It was stopped after 35 minutes in its tree stage,
    once t3 had shown the better spread.
t3
    2.5 ns, sizing and swaps only (``-skip_buffering``).

All three used a hold margin of 0.08 ns (734 hold buffers after the tree, against
549 at 0.03 ns). The early-register step was in place for the global-route pass.

=================================== ================ ================ ================
stage balance: worst, spread, over  r08              t1               t3
=================================== ================ ================ ================
after the tree, placement estimate  1.188, 29 over   2.097, 1.03, 0   1.972, 1.15, 0
global route, global-route estimate not read         1.369, 1.30, 0   1.628, 1.04, 0
sign-off extraction                 1.315, 17 over   not routed       1.941, 1.44, 0
=================================== ================ ================ ================

t3 went on to GDS, through the ECO script (which found nothing to mend) and through
sign-off's timing and clocks checks, with these results:

============================= ============ ============
figure                        r08          t3
============================= ============ ============
setup, slow corner            +0.609       +1.057
hold, fast corner             -0.0097      +0.0699
clk_sample skew, slow         0.373        0.350
clk_fabric skew, slow         0.667        0.536
stage balance                 17 over      0 over (1.44 ns spread)
electrical                    pass         pass
============================= ============ ============

At global routing the early-register step found the synchronizer 0.273 ns ahead and
added one delay cell. Extraction still shows it 0.37 ns ahead (1.308 ns against a mean
of 1.677 ns), within the limit. The count of delay cells now follows the whole lead
(0.1 ns each), not the lead beyond the 0.25 ns margin.

The strongest stage is ``horner_stage2`` at 3.381 ns, so t3's spread of 1.44 ns
leaves 60 ps to the limit.

Hold ECO on r08
---------------

An ECO script in a session of its own read r08's final database, extracted it with
the flow's rules and read a worst hold of -0.0015 ns, against sign-off's -0.0097 ns.
It put in two hold buffers (margin 0.05 ns), detached the wires of four nets and
routed again on 4 threads in 15 minutes with no violation and no antenna fault. The
new extraction read +0.0547 ns of hold and +0.376 ns of setup.

The router first stopped on old wires it could not read::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1628.375, 130.74) end=(1628.25, 132.63), layer Metal2 on net net128

These were 28 nets, mostly SRAM tie nets with their diodes, and they were routed
again with the rest.

That trial stopped at its last lines, because the script was edited while it ran,
so sign-off never read its result. The same script in run r09 showed its flaw: its
own extraction re-encoded every wire and dropped the router's min-area patches, and
sign-off's routing check found 8,583 Metal2 min-area faults (see the r09 record). The
repair now runs in the routing step's own session and reads wires extracted in a
separate session (see the specification's timing closure).

Not run
-------

t1 was not routed. No trial ran DRC, LVS, the gate-level runs or the rtl check. t3's
figures come from ``signoff run --only timing,clocks`` on its final database and from
the project's clock report and stage balance on sign-off's parasitics.
