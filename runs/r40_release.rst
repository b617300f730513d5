Runs r36 to r40: release 3.2
============================

Release 3.2 lays out the spectral inversion and the three mends (Release notes,
Release 3.2). Run r36 built the layout from a clean clone of commit 6e7abe4 at 8
threads, with ``make signoff RELEASE=1 RECORD=1``. Sign-off refuses ``--record`` in a
release run, so both sign-offs stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and ``make signoff RECORD=1`` now passes ``--record`` alone (commit d3c357b). The flow
itself took about 75 minutes beside two testbench runs and a CI rehearsal.

Sign-off of r36's layout
------------------------

Run r37 signed off r36's database at commit d3c357b (the bench's final tests, the same
sources) with ``make -o finish signoff RECORD=1``, and renewed ``runs/signoff.csv``::

    SIGNOFF PASS btx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS btx128: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Without the release bars its DRC ran all 862 rules of the kit at both grades and
passed. Run r38 then passed the release bars on the same layout (30 checks at each
grade, the record included). Every project check passed in both runs but the stage
balance, which failed at both grades::

    horner_stage8              56      2.094      0.000
    ramp_stage12               24      3.617      1.523 over
    worst stage slack 2.094 ns, limit 1.50 ns above it, 1 stages over

The worst horner_stage8 path ended in an sg13g2_xnor2_1 that drove 46 fF to
``gen_rail[1].horner_stage8_low_q[10]``, with a 0.617 ns edge (0.546 ns of cell
delay, and 0.494 ns of setup at the register). The kit has no larger XNOR. Commit
623eab5 adds a step to the router's session (flow/detail_route_post.tcl): on the
extracted wires, in the functional mode, a stage register more than 1.3 ns below the
best stage's worst slack, behind an edge slower than 0.25 ns, gets an sg13g2_buf_4
beside the driver of its wire, placed and routed with the session's other repairs. On
r37's database the rule picked the three registers of that path (low_q[8] to [10]).

Route step again
----------------

Run r39 took r36's database up to global routing (same RTL and flow inputs) and ran
the flow again from detailed routing at commit 623eab5, which took 43 minutes::

    detail_route_post: best stage slack 2.749 ns, 3 stage registers to buffer
    detail_route_post: 6 SRAM clock delay cells removed
    detail_route_post: 3 stage buffers
    detail_route_post: 5 new, moved or resized cells

Run r40 signed off r39's database with the release bars at commit 7677187 (later
commits change only documents and records), ``make -o finish signoff RELEASE=1`` at 8
threads::

    SIGNOFF PASS btx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS btx128: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared 19 figures at each grade with r37's and passed. Every
project check passed at both grades. The stage balance now reads::

    horner_stage8              56      2.405      0.007
    horner_stage9              32      2.398      0.000
    ramp_stage12               24      3.617      1.219
    worst stage slack 2.398 ns, limit 1.50 ns above it, 0 stages over

=========================== ===================== ===================== =====================
figure                      r37 (r36's layout)    r40, 115.2 MHz        r40, 128 MHz
=========================== ===================== ===================== =====================
setup, slow corner          +1.312 / +0.445 ns    +1.312 ns             +0.445 ns
hold, fast corner           +0.052 ns             +0.052 ns             +0.052 ns
worst setup path            bank 0 read (A_DOUT)  same                  same
DAC output slack            +2.054 / +1.187 ns    +2.054 ns             +1.187 ns
workload power              49.54 / 54.94 mW      49.55 mW              54.95 mW
IR drop, worst rail         0.092 / 0.103%        0.092%                0.103%
stage spread                1.523 ns (fail)       1.219 ns              1.219 ns
placed standard cells       72,457                72,460                same
cell area                   1,066,987 um2         1,067,030 um2         same
=========================== ===================== ===================== =====================

The mutants check caught 28 of 30 and 15 of 20 control mutants at each grade (the
survivors are listed in Verification), and the bench, gate-level runs, equivalence,
rtl, crossings, clocks, power, IR, DRC and LVS all passed at both grades.

Not run
-------

- No clean rebuild of commit 7677187 from an empty build folder. The release rests on
  r36's stages up to global routing, whose inputs are the same as r39's, and on the
  flow's determinism at a fixed thread count (run r30).
- The release bars leave out the kit's extra DRC rules. A separate ``signoff run
  signoff/btx128.toml --only drc`` without the bars ran all 862 rules on r39's GDS in
  32 minutes and passed, as r37 had on r36's.
- r35 was stopped in synthesis and r32 to r34 before routing (record r32t).
