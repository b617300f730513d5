Release notes
=============

Each release of the burst transmit engine is one commit of this repository with the
database of the run that built and signed it off. One layout serves both grades,
115.2 MHz under ``signoff/btx.toml`` and 128 MHz under ``signoff/btx128.toml``, and
``make handoff`` writes one set of GDS, LEF, Liberty, netlists and SPEF for both, with
an SDC set for each grade (Integration notes).

Release 3.2
-----------

Release 3.2 is commit 7677187 with the database of run r39, which ``make -o finish
signoff RELEASE=1`` signed off with the release bars as both grades in run r40. It
carries release 3.1's spectral inversion, laid out with the RTL in place of the ECO,
and mends three faults of the delivered design:

- The resync acknowledge now sets REQ_DONE, as every other acknowledge does, so a host
  that waits on REQ_DONE learns when a resync has ended.
- The symbol buffer keeps its drain at one symbol per cycle while the mapper writes,
  so a burst placed behind discards by the documented drain rate gets its data. It
  skips the symbols to be dropped without a bank read, and reads six symbols ahead in
  place of four (Specification, Symbol accounting).
- No register of the restart path drives more than 24 sinks. The time counter's load
  register is kept in sixteen copies, and the restart fanout check now counts every
  register in the fan-in of the restart copies (Specification, Sizes and margins).

Ports, pin positions and pin order, the outline, supply pins, layers, register map,
both grades, the burst latency of 18 cycles and the constraints are release 3.0's.
The chip sees INVERT at STAGE6 bit 16, REQ_DONE after each resync, and a new layout
with new views (Integration notes, Changes from 3.0). Against release 3.0:

=========================== ===================== =================== =================
figure                      3.0, run r30, 115.2   3.2, run r40, 115.2 3.2, run r40, 128
=========================== ===================== =================== =================
setup, slow corner          +1.325 ns             +1.312 ns           +0.445 ns
hold, fast corner           +0.050 ns             +0.052 ns           same
workload power              49.1 mW (54.4 at 128) 49.5 mW             54.9 mW
clk_sample insertion        1.987 to 2.398 ns     1.991 to 2.480 ns   same
skew, clk_sample/clk_fabric 0.411/0.271 ns        0.488/0.277 ns      same
stage spread                1.384 ns              1.219 ns            same
restart path, most sinks    21 (restart copies)   21 (restart copies) same
synthesized cells           60,074                60,743              same
cell area                   1,052,733 um2         1,067,030 um2       same
utilization                 58.12%                58.69%              same
=========================== ===================== =================== =================

The load register's copies drive 13 sinks at most, among 153 registers in the restart
copies' fan-in.

Run r36 built the layout from a clean checkout of commit 6e7abe4 up to GDS. Its
sign-off with ``--record`` (run r37, commit d3c357b) passed at both grades, and so did
the release sign-off on it (run r38), but its stage balance failed at both grades:
ramp_stage12 lay 1.523 ns above horner_stage8, whose last gate, an sg13g2_xnor2_1,
drove 46 fF to its register. Commit 623eab5 lets the router's session put a buffer
beside such a driver when a stage register lies more than 1.3 ns below the best
stage, and run r39 repeated the flow from detailed routing on r36's global route. It
buffered three horner_stage8 registers, and the stage spread fell to 1.219 ns.
No clean rebuild of commit 7677187 from an empty build folder has been run. The
release rests on r36's stages up to global routing, whose inputs are the same, and on
the flow's determinism at a fixed thread count (run r30).

Release 3.1
-----------

Release 3.1 was to add the spectral inversion (Specification, Spectral inversion) as an
ECO on release 3.0's routed database, so that release 3.0's placement, clock tree and
wiring would carry over and only the new logic would be placed and routed. The stage
ran on run r30's database (record r31t) and its database passed sign-off's frozen,
placement and antenna checks and a separate DRC and LVS run, but the ECO was never
signed off in full. Release 3.2 lays the inversion out with the RTL instead, so the
ECO's scripts and patches stay in ``eco/``, and its design files
(``designs/btx_eco.json``, ``designs/btx128_eco.json``) and sign-off configurations
(``signoff/btx_eco.toml``, ``signoff/btx128_eco.toml``, ``signoff/eco_frozen.toml``)
stay in the tree, outside the build and CI. They run at commit e875212 (``make
signoff`` there rebuilds release 3.0 and runs the ECO on it). The rest of this section
describes the stage as it stands at that commit.

Sources
~~~~~~~

``rtl/``, ``tb/``, the flow scripts and release 3.0's case data in ``tests/cases/``
stay as they are, so ``make`` still rebuilds release 3.0. The changes to the RTL, the
model and the testbench are patches in ``eco/``. ``make eco-source`` copies ``rtl/``,
``tb/`` and ``model/`` to ``build/eco/src`` and applies the patches there, and the
ECO's design files (``designs/btx_eco.json``, ``designs/btx128_eco.json``) read that
copy.

The patched testbench keeps release 3.0's twelve runs, which leave INVERT clear and
stay bit-exact at both grades on the ECO's netlist. Its new runs take their case data
from the patched model and cover back-to-back bursts that alternate the flag at the
shortest gap and at each rate limit, the flag with ramps of both extreme lengths,
bits 63:17 of word 3 set at random, the flag on late, invalid and flushed
descriptors, and a sample reset in an inverted burst and in its restart cycle.

ECO stage
~~~~~~~~~

The ECO is a script on release 3.0's routed database, in these steps:

#. Synthesize the patched RTL as release 3.0 is synthesized. Sign-off's equivalence
   check compares the ECO database with this netlist.
#. Find the registers that the patch adds or changes. Both synthesized netlists are
   simulated with random patterns at several densities of ones, endpoint by endpoint
   over the same registers and ports, and an endpoint that the patterns leave at one
   value goes to a SAT proof. The routed database is first held to release 3.0's
   synthesis the same way, at every endpoint. The patch changes the 28 DAC output
   registers and adds 19.
#. Build the new logic in the database from nets that it already has. Where a changed
   register's new input is one cell over such nets, that cell is added. Each DAC
   output register takes one sg13g2_mux2_1 of the old in-phase and quadrature input
   nets, selected by the flag, so release 3.0's gates in front of them keep their
   loads. Otherwise the register's fan-in cone is copied from the patched synthesis
   back to registers and nets that release 3.0 has (register names match between the
   netlists, and gate and net names do not). No release 3.0 cell is removed, and none
   is left without loads.
#. Place each new cell in the nearest free sites to its logic, counting fill as free.
   Only the fill under a new cell gives way, and every release 3.0 cell is locked
   while the new ones are legalized, so none moves.
#. Stitch each new flop into the link of its clock's chains that costs the least wire,
   so that no chain mixes domains and the scan ports stay as they are. Links between
   synchronizer stages and links out of arithmetic stage registers are skipped,
   because the stage spread has only 0.116 ns left. A new flop takes its clock from
   the clock net of a release 3.0 register beside it on the same clock or gate (the
   tag's gates for the shadow's and the armed slot's bits, the nearest free-clock leaf
   with room for the active flag and the delay line), so the tree gains sinks and no
   clock cell. The new paths are timed on release 3.0's extracted wires with the new
   nets estimated, and a scan link under 0.05 ns of hold takes a delay cell.
#. Route only the new nets and the nets whose connections change. Every other net
   keeps its wiring and is held while the router works, as in release 1.1's stage
   (Specification, Release 1.1 ECO), because a router allowed to rework nets also rewires the
   clock trunks near the DAC corner and would undo the SRAM clock lead that was set on
   release 3.0's routed tree.
   The router works on a copy read from DEF in which every other net is special
   wiring with its own shapes, and only the changed nets' wiring is written back. A
   new cell whose pins the router cannot reach past held Metal2 is moved to the
   nearest clear sites first, and one beside a violation left after routing is moved
   and its nets routed again. Every other net's wiring is then compared with the
   placed database and with release 3.0's, and the stage fails on any difference.
#. Repair antennas, fill, and write the database, the netlist and the GDS.

Sign-off
~~~~~~~~

Each grade has its own ECO configuration, ``signoff/btx_eco.toml`` and
``signoff/btx128_eco.toml``. Each includes that grade's locked limits unchanged, with
release 3.0's modes, constraints and power goal (53.2 and 59.0 mW). Its ``[frozen]``
table compares the ECO database with release 3.0's routed database and keeps the pins,
the pin order, the outline, the placement and the clock tree. The ECO's own goals are
these:

================= ==============================================================
figure            goal
================= ==============================================================
cells_moved       0
cells_added       at most twice the patch's synthesized size, the cells of the
                  changed registers' cones in the patched synthesis
nets_rerouted     at most the number of nets whose connections the ECO changes,
                  new nets included
================= ==============================================================

The ECO stage's report gives the patch's synthesized size and the number of nets whose
connections it changes. The frozen table's ``except`` lists only what the first
frozen run printed as failing, which is each new flop as an added sink of the clock
tree, by the name that the check prints. ``eco/frozen_table.py`` writes the table and
the goals into ``signoff/eco_frozen.toml`` from the stage's own list of added sinks,
and ``make eco-frozen`` fails when the committed file differs from what the stage
gives. The frozen check counts no fill
and allows added buffers, and an entry that matches nothing fails, so nothing else is
listed. Sign-off's frozen check is the ECO's comparison with its start, and the
project keeps no comparison of its own.

``make signoff`` rebuilds release 3.0 from a clean checkout, runs the ECO on its
routed database, and signs off both releases at both grades. The project's checks
also run on the ECO database, among them the restart fanout, the stage balance, the
clock report (the DAC output registers within 0.3 ns of the mean arrival), the scan
shift through every chain and the four-state simulation.

Release 3.0
-----------

Release 3.0 is commit 1ee9d3c with the database of run r29, which ``make -o finish
signoff RELEASE=1`` signed off with the release bars as both grades, on the layout
that r29's flow steps built from run r28's placement. It is a drop-in for release
2.1. Function, testbench, ports, pins, outline, supply pins, layers and grades are
2.1's, and the chip sees the lower power and the renewed views.
Its power targets were 15% under release 2.1's workload power at each grade, with
clock insertion kept at least 100 ps under its cap and the setup slack at 7.8125 ns at
least release 2.1's +0.180 ns, so that no margin was traded for power.

The workload power falls by 21.6% at both grades. The branch filters' pipeline stages
and the SRAMs' address and data registers are clocked only when their inputs change,
the clock tree's leaves are smaller, the tree has no dummy loads, and the SRAM clock
lead is set on the routed tree. Against release 2.1:

============================ ===================== ===================== =====================
figure                       2.1, run r23, 115.2   3.0, run r29, 115.2   3.0, run r29, 128
============================ ===================== ===================== =====================
workload power               62.6 mW (69.4 at 128) 49.1 mW               54.4 mW
setup, slow corner           +1.047 ns             +1.325 ns             +0.457 ns
hold, fast corner            +0.060 ns             +0.050 ns             +0.050 ns
clk_sample insertion         2.176 to 2.495 ns     1.987 to 2.398 ns     same
skew, clk_sample/clk_fabric  0.318/0.296 ns        0.411/0.271 ns        same
stage spread                 1.237 ns              1.384 ns              same
synthesized cells            60,039                60,074                same
cell area                    1,050,900 um2         1,052,733 um2         same
utilization                  58.05%                58.12%                same
============================ ===================== ===================== =====================

Release 3.0 took five layouts. Run r25 built the first gated layout at 49.8 and
55.2 mW, but the rtl check could not match the symbol banks' constant data bits
behind the new gate, and the stage balance missed by 11 ps. Run r26 found that the
tree builder stretched the leaves that clock a gate (gated branches 0.27 ns late), and
its trials took the dummy loads out and set the SRAM lead on the routed tree. Runs r26
and r27 were stopped. Run r28, the first candidate, failed the clocks check on one
clock pin (172 ps at the typical corner, over 150 ps), and the record was renewed from
r28. Run r29 then rebuilt the tree step onward on r28's placement, with a
sg13g2_buf_4 leaf of its own for each register that the tree builder hangs on a
branch net. Run r30, a clean ``make signoff RELEASE=1`` of the release's sources from
an empty build folder, repeated r29's database, netlist and figures byte for byte and
gave SIGNOFF PASS with the release bars at both grades.

Release 2.1
-----------

Release 2.1 is commit 9c89959 with the database of run r23, which ``make signoff
RELEASE=1`` built and signed off with the release bars as both grades. Its layout is
release 2.0's (r23's final DEF is byte-identical to r22's), and the hand-off views
are the same. Only the testbench and the released grades changed. The Verification
document gives the testbench, and the record of run r23 gives each addition and the
mutants before and after.

Release 2.0
-----------

Release 2.0 is commit 793d5c8 with the database of run r22, which ``make signoff
RELEASE=1`` built and signed off with the release bars as the 115.2 MHz grade. The
same database, timed at 7.8125 ns under ``signoff/btx128.toml``, passed every sign-off
check but the mutants check, so the 128 MHz grade was not signed off in 2.0. The
layout is closed at 7.8125 ns, with the seed step's zero flag, an SRAM clock lead set
on placement estimates and a buffer at every input pin placed before global
placement. Against release 1.1:

============================ ===================== ===================== =====================
figure                       1.1, run r17, 115.2   2.0, run r22, 115.2   2.0, run r22, 128
============================ ===================== ===================== =====================
setup, slow corner           +0.632 ns             +1.047 ns             +0.180 ns
hold, fast corner            +0.054 ns             +0.060 ns             +0.060 ns
clk_sample insertion         2.142 to 2.642 ns     2.176 to 2.495 ns     same
skew, clk_sample/clk_fabric  0.500/0.315 ns        0.318/0.296 ns        same
stage spread                 1.291 ns              1.237 ns              same
cell area                    1,051,075 um2         1,050,900 um2         same
utilization                  58.06%                58.05%                same
power, workload              62.6 mW               62.6 mW               69.4 mW
heaviest signal input, slow  19.1 fF (clk_sample)  8.2 fF (sym_data[9])  same
============================ ===================== ===================== =====================

In 1.1 the worst path was the descriptor queue's seed step (+0.632 ns at 8.68 ns,
-0.236 ns at 7.8125 ns), and in 2.0 it is the 512x32 read into the capture registers.
In 1.1 ``clk_sample`` counted as a signal input, and 2.0 gives the clock pins a bar of
their own.

Run r20 was the first layout closed at 7.8125 ns. It missed the stage balance by
13 ps, left one scan input buffer 31.7 um from its pin and the pin buffers without
supplies, and its figures moved the record, which was renewed from it. Run r21 built
the fixed flow, and its setup slack moved the record again (0.197 ns against 0.174 ns
allowed at 8.68 ns), so the record was renewed from r21. Run r22 repeated r21's flow
from a clean checkout of the renewed commit.

Release 1.1
-----------

Release 1.1 is commit d76e91b with the database of run r17. It is release 1.0's
layout with the input buffer ECO, which the chip sees only in the pin loads:

========================== ====== ======================== =====================
inputs                     pins   1.0, run r16 (pF)        1.1, run r17 (pF)
========================== ====== ======================== =====================
``tref_time``              48     0.160 to 0.355           0.005 to 0.006
``test_mode``, ``scan_en`` 2      0.147, 0.110             0.005, 0.005
``ahb_hwdata``             32     0.004 to 0.045           0.004 to 0.009
resets                     2      0.039, 0.039             0.006, 0.005
``tref_load``              1      0.032                    0.005
========================== ====== ======================== =====================

In 1.0 those inputs drove their wires to buffers placed beside their logic, up to
1.5 mm inside the block, so the chip would have driven 57 long wires inside it.

Release 1.0
-----------

Release 1.0 is commit da245b5 with the database of run r16, a clean ``make signoff
RELEASE=1`` of run r14's flow with the record renewed from r14. It gave SIGNOFF PASS
with the release bars (29 checks, the lock not applicable in that checkout) with r14's
figures. Setup was +0.633 ns at the slow corner and hold +0.054 ns at the fast corner,
the workload drew 62.6 mW, and the IR drop was 0.09%.

Rebuilding a release
--------------------

Every release can be built again from a clean checkout of its commit with ``make
signoff RELEASE=1``. Release 1.1's run includes its ECO stage, and release 2.0's holds
the release bars for the 115.2 MHz grade alone. No full run of an older commit has
been repeated since release 3.0. Release 3.0's run r29 started from run r28's
synthesis, floorplan and placement, and run r30 then rebuilt it from a clean checkout
of commit dcb0c9b, whose sources are 1ee9d3c's, with an empty build folder: every
database, netlist and report equalled r29's.

Sign-off's lock check compares the checkout with the locked copies of the limits,
the testbench and the case data as they stand now, not as they stood at the release.
The lock now holds release 2.1's testbench and case data and the limits of both
grades. We ran ``signoff lock`` in a fresh clone of each release commit, placed beside
the lock:

======= ======== ========= ============================================================
release commit   lock      files that differ from the lock
======= ======== ========= ============================================================
3.0     1ee9d3c  LOCK PASS none
2.1     9c89959  LOCK PASS none
2.0     793d5c8  LOCK FAIL ``tb/btx_tb.sv``, ``tb/btx_tb_if.sv``, ``tb/btx_tb_pkg.sv``,
                           ``tb/btx_tb_tests.sv``
1.1     d76e91b  LOCK FAIL ``signoff/btx128.limits.toml`` and the same four testbench
                           files
1.0     da245b5  LOCK FAIL ``signoff/btx128.limits.toml`` and the same four testbench
                           files
======= ======== ========= ============================================================

The lines that ``signoff lock`` printed at 1ee9d3c and at 9c89959::

    pass files: 0 of 53 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

At 793d5c8::

    fail files: 4 of 53 locked files are missing or changed: tb/btx_tb.sv, tb/btx_tb_if.sv, tb/btx_tb_pkg.sv, tb/btx_tb_tests.sv
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

At d76e91b and at da245b5::

    fail files: 5 of 53 locked files are missing or changed: signoff/btx128.limits.toml, tb/btx_tb.sv, tb/btx_tb_if.sv, tb/btx_tb_pkg.sv, tb/btx_tb_tests.sv
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

Each failure comes from a file that the release predates. Release 2.0 has release
2.0's testbench, before release 2.1's additions. Releases 1.1 and 1.0 also predate the
128 MHz grade, so ``signoff/btx128.limits.toml`` is missing there. The 115.2 MHz
limits, the other testbench files and the case data equal the lock at every release
commit. A full sign-off of 793d5c8 or earlier in a checkout beside the lock will
therefore fail its lock check. In a checkout with no lock beside it, as in runs r16
and r17, the check is not applicable.

RTL freeze
----------

The RTL is frozen at commit 1076573, the RTL of run r08. The die outline that 54%
starting utilization gives is 1802.10 x 1441.68 um (1.25:1), with the core at equal
margins inside it. A later RTL change needs a reason from a report, a review or a
failing test, and is listed in ``runs/`` with the run that shows it.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

At commit b0108df, sign-off's rtl check in run r08 left 719 registers and one output
unproved, because synthesis renamed, merged or removed 49 of the RTL's registers.
Delay lines are now packed, and each merged or constant bit is taken from the register
that synthesis keeps. Function, latency and register count are unchanged, and the
check then proved every register on the synthesized netlist.

At commit ebb6bb2, the stage-balance report of run r11 put gain_stage1 1.530 ns above
gain_stage2. The gain's final sum now starts in stage 1, which adds the two rows in
4-bit blocks with and without a carry in, and stage 2 only selects and saturates. A
SAT proof (Yosys ``sat -prove``) showed the rounded sum equal to the old one for every
pair of rows, the testbench stays bit-exact at a latency of 18, and stage 1 has 96
registers in place of 116. The die stays at the frozen outline.

At commit 802440a, with the branch filters no longer split by placement (run r13),
their stage 2 lay 2.0 ns above the weakest stage on extracted wires. Stage 2 now adds
the low 20 bits of the final sum in place of 16, so four bits of the add move out of
stage 3. The sum is unchanged, the testbench stays bit-exact at a latency of 18, and
stage 2 has 222 registers in place of 254.

At commit 3ca5ec5, for the 128 MHz grade, run r17's routed design timed at 7.8125 ns
(record r18) put the descriptor queue's seed step at -0.236 ns. Synthesis had shared
the setup step's test of ``seed_q == 0`` with the carry chain of the seed's negate, a
32-bit ripple, ahead of the 17-bit decrement of length plus ``SPAN``. The seed step
now also tests its own sum for zero from the add's operands, without the carry
(``a ^ b`` against ``{a | b, c}`` shifted up by one bit), and holds the result in
``seed_zero_q`` beside ``seed_q``, and the setup step reads that flag. ``make
proof-seed-zero`` proves the test equal to a zero sum for every operand (Yosys SAT)
and fails when the carry in is dropped. Both registers are written in the same
branch, so the flag stands for ``seed_q == 0`` wherever it is read. Function, cycle
count and latency are unchanged, the bench is bit-exact under both grades, and the
unit gains one register.

Release 3.0 changed the RTL for power only, each change from a line of run r24's
breakdown of release 2.1's workload power (record r24):

- Branch filters (breakdown: power by unit, branch filters 8.020 mW at 115.2 MHz, of
  which 6.175 mW the registers' clock pins, and 190 leaves that drive only them,
  2.729 mW; gate duties, the history gates pass 12.08% of the edges). Each of the
  three stages of each of the eight branch filters has its own clock gate, opened in
  the cycle after its input changed. ``branch_load_q`` registers the history gate's
  enable (a strobe or a restart) once for stage 1 and once more for each later stage.
  A stage takes the same value on the same edge as before whenever its input changes,
  so results and latency are unchanged (commit 337d019).
- SRAM pin registers (breakdown: estimate c, 1.095 mW; gate duties, the macros are
  enabled in 0.3% and 5.9% of the cycles). The address and data registers at the five
  SRAMs' pins load only for an access, behind one gate for each SRAM. The enable,
  write and read registers stay on the free clock (design review P4). The gate's
  enable is the access request, about ten gate levels from registers, in place of a
  register output, and sign-off times its setup to the gate like any other path
  (commit 337d019). The symbol banks then register only the 24 bits that they write,
  with the macro's bits 31:24 tied to zero, because behind the gate the zero bits kept
  a random start that sign-off's rtl check could not match (run r25, commit 1ba9367).

The idle-datapath gates of the plan were not built, because the breakdown puts the
workload's idle fraction at 1.09 to 1.27% of the cycles and the saving at 0.2 mW
(estimate b). Every new gate is a ``btx_clock_gate`` with its test enable on
``scan_en``. The scan chains, the shift mode and the crossings are unchanged, and the
restart copies keep their loads (the history gate's enable already existed, and
``branch_load_q`` takes it after the OR gate that the history gates share).

Release 3.2 adds the spectral inversion of release 3.1 (commit 7c22ddc, the ECO's RTL
patch applied to the sources) and mends three faults found at the ports:

- The resync acknowledge did not set REQ_DONE, so a host that waits on REQ_DONE never
  learned that a resync had ended. It now sets REQ_DONE like every other acknowledge
  (commit d735b53).
- The symbol buffer dropped a symbol only from the head, and the bank read behind it
  waited a cycle whenever the mapper's write took its bank, so a drain lost about 7% of
  its cycles at a mapper pace of 0.3 and a burst placed by the documented drain rate
  went out on zero strobes. Symbols that the gap count will drop are now skipped at the
  read pointer without a bank read, up to two a cycle, and counted until their drops
  are counted, and the prefetch takes six reads in place of four (commits d735b53,
  b0ab6de, 7b43682, 0974eda, Specification, Symbol accounting). Skipping only on a
  busy bank (d735b53) still lost the first strobe of a burst placed right at the end
  of a drain whenever the write took that burst's first bank, in 24 of 48 seeded runs
  of ten rounds. With the skip count the read pointer gets up to 15 symbols ahead of
  the drain, and all 48 runs passed. Behind a drain of five or six symbols, which the
  four reads of the prefetch already held, no skip gets ahead, and the larger prefetch
  reads the first kept symbol two cycles early there. The symbol banks' pin registers
  then take a load enable from registers alone, because the read decision became too
  deep for their clock gate's enable (commit 6e7abe4, run r34).
- The time counter's load register selected 96 multiplexer bits of the restart path,
  187 sinks in synthesis, and the restart fanout check counted only the restart
  copies. The register is now kept in eight copies for the count and eight for the
  incremented count, six bits each, and the check counts every register in the fan-in
  of the restart copies (commits d735b53, e12680c).

Departures from the plan
------------------------

- The horizontal Metal5 straps across the core were built in run r06 and taken out
  again (the specification's power grid section).
- The double-width clock rule covers Metal2 to Metal5, not Metal4 and Metal5 alone.
- The planned size is about 60,000 synthesized cells at a span of 6, the smallest
  span, because the kit has no full-adder or majority cells (run r01). The size check
  keeps 66,000 cells as its planning figure.

Known weaknesses of the implementation
--------------------------------------

The weaknesses of verification, with the mutant survivors and what sign-off leaves
out, are in the Verification document.

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

- The datapath region's side margin and fill, and the 400 um distance beyond which a
  reset synchronizer is moved, were set on run r11's netlist. The region is exclusive
  while it stands, so a future unit that needs the room under the bank block would be
  kept out of it.
- The tree builder's reach for copying a trunk repeater (1,470 um on this die) is its
  own internal figure, so the flow stops on a copy rather than predicting one.
- The gate and SRAM clocks hang on the tree builder's macro tree and rely on the delay
  chains of the balancing step.
- The SRAM clock pins are aimed 0.2 ns before the registers' mean on estimates and set
  again on the routed, extracted tree (``flow/macro_lead.tcl``), which can only take
  delay cells out. One sg13g2_buf_2 with its wire is 0.13 to 0.16 ns against the
  0.1 ns step that it assumes, so a pin can come out up to 0.07 ns earlier than aimed
  (record r26), and a late pin with no delay cell left is reported without stopping
  the flow. Its report line also says "no delay cell to remove" when it keeps a whole
  chain because the first cell would overshoot further (symbol bank 2 in runs r28 and
  r29). Its margins repeat those of ``flow/clock_balance.tcl``.
- The leaf rule's 150 um span was set on run r25's tree.

Power
~~~~~

- The workload run is the only power reference, and its activity comes from a
  simulation without cell delays, so glitch power is left out.
- The plan's idle-datapath gates were not built, since the workload keeps a burst in
  the datapath in about 99% of its cycles (run r24). A workload with long gaps between
  bursts would draw the 2.1 figure for those units.
- Run r24 also found 1,093 free-clocked registers that change in under 1% of their
  cycles (the descriptor queue's read capture, the ramp rows and the slot timer's
  time-reference registers among them), whose clock pins draw at most 4.4 mW at
  115.2 MHz. They are spread over many small groups, each with its own load enable and
  none above 0.32 mW, and were left on the free clock because the planned changes met
  the target.
- The SRAM pin gates' enable is the access request itself, about ten gate levels from
  registers, against the plan's rule of a register output or one gate level from one.
  Sign-off times it like any path.

Hand-off
~~~~~~~~

- No chip-level run has read the LEF or the Liberty views.
- The view check times the views with the same timer that wrote them, so it is not
  independent.
- The arcs are single values for input and clock slew, and the views carry no power
  data.
- The clock pins are not buffered and have a bar of 25 fF of their own, against 20 fF
  for every signal input.
- The insertion figures of the clock report include the sg13g2_buf_2 that the SDC
  assumes at the clock pin, while the Liberty views count from an ideal edge at the
  pin.

Input pin buffers
~~~~~~~~~~~~~~~~~

- Each input's buffer is placed before global placement on the free site nearest its
  pin and held there. ``sym_data``'s 24 pins at a pitch of 1.44 um put the farthest
  buffers about 27 um from their pins, against an aim of about 20 um (``make
  input-paths`` holds them to 30 um).
- ``scan_en`` and ``test_mode`` have no timed path in either mode, because each mode
  holds them by case analysis, so their buffers are timed only in the hand-off views.
- The input buffer ECO of release 1.1 is no longer part of the flow. Its comparison
  script (``make eco-compare``) was retired with release 3.1, whose ECO is judged by
  sign-off's frozen check.

Timing and parasitics
~~~~~~~~~~~~~~~~~~~~~

- The kit's extraction rules are nominal. Sign-off times the slow and fast corners
  with 1.12 and 0.88 times their capacitance, and the flow does the same on its
  extracted wires (run r11c).
- The global-route estimate still reads short nets about 1.5 times heavier than the
  extraction.
- ORFS's detailed placement step and the stage-balance and clock-report scripts, when
  given no SPEF, use the platform's wire values.
