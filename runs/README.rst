Run records
===========

Each run that decided something has a record here. Figures are at the slow corner
(1.08 V, 125 C) unless a record says otherwise.

===== ======================== ============== ============ ========== ========== ========= ======= ===================
run   what                     stage reached  WNS (ns)     TNS (ns)   hold (ns)  overflow  DRC     cell area (um2)
===== ======================== ============== ============ ========== ========== ========= ======= ===================
r01   span trial               synthesis      not timed    not timed  not timed  not run   not run 1,236,410 (span 6)
r02   full RTL, span 6         placement      -1.166       -3.57      not timed  not run   not run 986,370 + macros
r03   clock-tree trial         clock tree     -0.415       not read   +0.030     not run   not run not read
r04   first global route       global route   -1.31        -4.49      not read   3,866     not run 1,082,266 + macros
r05   routed pass, sign-off    GDS            +0.815       0.00       +0.045     0         0       1,046,060 + macros
r06a  new RTL, r05's flow      GDS            -0.605       -2.16      +0.046     0         0       1,049,400 + macros
r06   make signoff, new flow   GDS            +0.508       0.00       +0.033     0         28      1,065,241 + macros
r07   Booth RTL pending        stopped, tree  not timed    not timed  not timed  not run   not run not read
r08   make signoff, RTL freeze GDS            +0.609       0.00       -0.010     0         0       1,076,699 + macros
r08t  stage-pass trials        GDS (t3)       +1.057       0.00       +0.070     0         not run not read
r09   make signoff, new RTL    GDS, stopped   +0.890       0.00       +0.047     0         8,588   1,061,674 + macros
r10   make signoff, repair     stopped        not read     not read   not read   0         not run not read
r11   r10 routed again         GDS, sign-off  +0.898       0.00       +0.055     0         0       1,061,662 + macros
r11c  RC against sign-off      r11 database   +0.898       0.00       +0.055     not run   not run not read
r11t  placement, tree trials   clock tree     +0.853       not read   not read   0, probe  not run not read
r12   make signoff, gain RTL   GDS, sign-off  +0.596       0.00       +0.046     0         0       1,064,423 + macros
r13   make signoff, region     stopped, route not read     not read   -0.006     0         not run not read
r14   make signoff, split 20   GDS, sign-off  +0.633       0.00       +0.054     0         0       1,050,247 + macros
r15   r14, slew target 1.0 ns  GDS, sign-off  +0.622       0.00       +0.044     0         0       1,050,211 + macros
r16   release, clean repeat    GDS, sign-off  +0.633       0.00       +0.054     0         0       1,050,247 + macros
r17t  ECO trials on r16        GDS, sign-off  +0.632       0.00       +0.054     not run   0       1,051,075 + macros
r17   release 1.1, ECO         GDS, sign-off  +0.632       0.00       +0.054     0         0       1,051,075 + macros
r18   1.1 at 7.8125 ns, flow   stopped, tree  -0.24        -1.07      not read   not run   not run not read
r19   trial, 6 threads         placement      not read     not read   not read   not read  not run not read
r20   first 7.8125 ns layout   GDS, sign-off  +0.376       0.00       +0.055     0         0       1,047,610 + macros
r21   fixed flow               GDS, sign-off  +0.180       0.00       +0.060     0         0       1,050,900 + macros
r22   release 2.0              GDS, sign-off  +0.180       0.00       +0.060     0         0       1,050,900 + macros
r23   release 2.1              GDS, sign-off  +0.180       0.00       +0.060     0         0       1,050,900 + macros
r24   power breakdown of r23   r23 sign-off   not run      not run    not run    not run   not run not run
r25   gated RTL, buf_4 leaves  GDS, sign-off  +0.379       0.00       +0.051     0         0       1,056,999 + macros
r26   leaf rule trials         stopped, route +0.351, r26l not read   not read   0         0, r26l not read
r27   dummy loads out          stopped, place not timed    not timed  not timed  not run   not run not read
r28   release candidate        GDS, sign-off  +0.391       0.00       +0.050     0         0       1,051,751 + macros
r29   release 3.0              GDS, sign-off  +0.457       0.00       +0.050     0         0       1,052,733 + macros
r30   3.0 clean rebuild        GDS, sign-off  +0.457       0.00       +0.050     0         0       1,052,733 + macros
r31t  3.1 ECO trials on r30    ECO routed     +0.457, est. 0.00       +0.050     0         not run 1,054,500 + macros
r32   mends, first layout      placement      not timed    not timed  not timed  not run   not run not read
r33   drain skip count         global route   +0.358, tree not timed  not timed  not run   not run not read
r34   gap count register       global route   -1.199, tree not timed  not timed  not run   not run not read
r35   prefetch of six          synthesis      not timed    not timed  not timed  not run   not run not read
r36   release 3.2 candidate    GDS, sign-off  +0.445       0.00       +0.052     0         0       1,066,987 + macros
r37   r36 signed off, record   sign-off       +0.445       0.00       +0.052     0         0       1,066,987 + macros
r38   r36, release bars        sign-off       +0.445       0.00       +0.052     0         0       1,066,987 + macros
r39   route step, stage buffer GDS            +0.445       0.00       +0.052     0         0       1,067,030 + macros
r40   release 3.2              sign-off       +0.445       0.00       +0.052     0         0       1,067,030 + macros
===== ======================== ============== ============ ========== ========== ========= ======= ===================

WNS of r02 is read in the functional mode with placement parasitics and ideal
clocks; r03 and r04 with propagated clocks after the tree. r03 ran on the span-8
development placement. r05's slack is sign-off's: setup at the slow corner with
maximum RC, hold at the fast corner with minimum RC, and its DRC count is the kit's
deck. Placing the same flow's r05 database gave +0.529 ns on clk_sample before the
tree, with ideal clocks.

r06a took the rebalanced RTL through r05's flow, and its setup miss at the branch
filters led to the functional repair pass of r06 (both in the r06 record). r07 ran
r08's flow on the RTL before the Booth change and was stopped in its tree stage
when that change was made. Slack figures of
r06a to r08 are sign-off's, as for r05.

r08t took r08's placed database through three variants of the stage pass, and its
t3 (sizing only, 2.5 ns) went to GDS. Its figures are sign-off's timing and clocks
checks alone. r09's DRC count is sign-off's routing check (8,583 Metal2 min-area and
5 spacing faults), which its separate ECO session caused. The kit's deck was stopped
unfinished.

r11t placed r11's netlist again with the datapath region and a density of 0.70 and
built the tree. Its WNS is the functional setup after the tree on placement
estimates, and its overflow comes from one global route on the placed database.

r10 was a clean ``make signoff`` with the first routing repair, stopped in sign-off
once the r09b trial had shown the same min-area faults. r11 took r10's global-route
database through the final routing repair, and its sign-off passed every check but
the record check, whose figures it then renewed.

r11c ran no flow. It timed r11's database with the flow's extracted wires scaled as
sign-off scales them, which gives sign-off's slack, and calibrated the flow's extraction
and estimates to sign-off's corners.

r12 was a clean ``make signoff`` of the gain-stage change with the frozen outline. Its
sign-off passed every check but the record, and the stage balance failed on a branch
filter that placement spread across the die.

r13 was stopped in routing once the flow's extraction showed the stage balance. r14 and
r15 ran side by side. Both passed every sign-off check but the record, and every
project check but r15's clock report, so r14's flow is the final one.

With the record renewed from r14, the release run on r14's database passed (SIGNOFF PASS,
30 checks). r16 repeated the build from a clean checkout of that commit with the release
bars and passed, with r14's figures.

r17t took r16's routed database through the input buffer ECO, one change at a time,
until the ECO comparison passed. Its sign-off ran without the release bars, so the
kit's extra DRC rules ran too. r17 was the clean release run of 1.1: the same layout
as r16 built again, the ECO applied, and sign-off with the release bars.

From r18 on the flow closes at 7.8125 ns, and WNS is sign-off's setup slack of the
128 MHz grade (``btx128``); the 115.2 MHz grade's is 0.8675 ns higher. r18's WNS and TNS
are release 1.1's routed design timed at 7.8125 ns, before its flow stopped in the tree
step. r19 ran an earlier commit of r20's flow at 6 threads, and only its placement was
read.

r23 was the clean release run of 2.1: release 2.0's sources with the new testbench and
both grades released. Its final DEF is byte-identical to r22's, and both sign-off runs
passed with the release bars.

r24 ran no flow. It read run r23's two sign-off folders and broke the workload power
down by unit and by kind before any release 3.0 change was built.

From r25 on the RTL has the power recovery's clock gates. r25 built the first gated
layout, r26 tried the leaf rule with two trials beside it (r26t, the tree without
dummy loads, and r26l, the SRAM lead set on r23's routed database), r27 was stopped
when r25's rtl check failed, and r28 was the first candidate. Its one failing clock
pin sent r29 back to the tree step on r28's placement, and r29 was signed off as
release 3.0 with the release bars at both grades.

r30 rebuilt release 3.0 from a clean checkout with an empty build folder, as r29 had
not: its database, netlist and figures equal r29's byte for byte, and both grades gave
SIGNOFF PASS with the release bars.

r31t ran release 3.1's ECO stage on r30's routed database. Its logic and placement
half added 52 cells with no release 3.0 cell moved. Routing the 127 changed nets with
every other wire held converged once the held wire ends were drawn as the router
reads them, and sign-off's frozen, placement and antenna checks passed on the ECO
database; its full sign-off is still to run.

r32 to r35 were clean layout runs of the mends, each stopped once its tree step or a
testbench finding sent the RTL back (record r32t). Their WNS is the tree step's last
setup repair at 7.8125 ns on placement estimates.

r36 built release 3.2's layout. r37 signed it off with ``--record`` and r38 with the
release bars, and both failed only the stage balance (1.523 ns against 1.5). r39 ran
the flow again from detailed routing on r36's global route with a stage buffer step,
and r40 signed it off as release 3.2 with the release bars at both grades, every
project check passing. WNS, TNS and hold of r36 to r40 are sign-off's at 7.8125 ns.

