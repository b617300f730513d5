Verification
============

The block is verified by one self-checking testbench of the top ``btx``, which
sign-off runs on the RTL, on the netlists and under mutation at the sample period of
each grade. Every run is bit-exact against the model's case data in ``tests/cases/``
and checks the latency of every burst (18 cycles). The project's own scripts cover
what the ``signoff`` command does not measure, and each of them has a bad-input test.

Testbench runs
--------------

``tb/`` holds twelve runs, chosen by ``+test=NAME`` in the design files' plusargs.
Sign-off adds the grade's sample period. ``model/gen_cases.py`` writes the case data.

================ ============ ====================================================================
run              fabric (ns)  what it drives
================ ============ ====================================================================
workload         20.0         the descriptors in order as in service; power's activity
bus              20.033       AHB-Lite rules, refusals while blocked, commands in pipelined writes
rates            20.0         every rate and fraction, rate limits, invalid descriptors, disable
params           20.0         back-to-back bursts with every parameter changed
overlap          20.026       overlapping starts, flushes, underrun, time loads, discards
sample_reset     20.038       sample resets mid-burst, idle, after a push, through the restart
                              window, before a staged burst, and at time loads
fabric_reset     20.046       fabric resets mid-burst, with 40 queued, after a push, test mode
queue_full       20.058       pushes at levels 62 to 64, sustained fill
reset_push       20.062       resets stepped through a push and a snapshot, each domain and both
reset_random     20.074,      resets from random traffic (seeds 1 and 2; seed 2 also starts the
                 20.086       fabric clock 7.7 ns in)
discard_wrap     20.0         the discard count's limit with the mapper stalled
================ ============ ====================================================================

The workload run is the sustained workload. It gives the throughput figure and the
activity that sign-off's power analysis reads.

``clk_fabric`` and ``clk_sample`` are asynchronous. At exactly 20 ns against
7.8125 ns their alignment repeats every 500 ns with 25 phases, so the eight runs that
cross clocks set the fabric period 0.13 to 0.43% above 20 ns (``+fabric_ns``). That
walks the alignment through the whole sample period. With ``+walk`` each of these
runs fails unless its bus transfers fell in all 32 bins of the sample period, and
``make test-bench-walk`` shows the assertion failing on a 10 ns sample clock. The
workload, rates, params and discard_wrap runs keep the design files' 20 ns. Every
run prints its phase coverage.

Note that the bench runs at a time resolution of 1 ps, so the 7.8125 ns sample clock
runs at 7.812 ns (half periods of 3.906 ns), 0.006% fast. Sign-off's bench check
reports this as the period applied.

Changes by release
------------------

Release 2.1 added to release 2.0's testbench only. Against commit 793d5c8 two lines
of the bench changed (the ``test_mode`` tie became a driven pin, and the port copy's
sensitivity list gained ``test_mode``), and every other change is an added line. The
record of run r23 lists each addition with what it reaches. The twelve runs took
4.06 s under ``btx`` and 4.13 s under ``btx128`` in that run (sign-off's
``rtl_simulation_s``), against 3.29 s and 3.25 s in run r22.

Release 3.0 runs release 2.1's testbench and case data unchanged, with the same
plusargs and power settings, so its figures compare with 2.1's. No new run,
alignment or check in releases 2.1 and 3.0 found a fault in the design.

Spectral inversion tests
------------------------

The testbench files are locked at release 3.0's, so the tests added since then are
patches in ``tests/bench/``, which ``make bench-source`` applies in name order to a
copy in ``build/bench/tb`` that the design files name. The spectral inversion tests
(``tests/bench/invert.patch``) run on case data that the model writes
(``tests/cases/invert_*``). They were written for release 3.1's ECO and run unchanged
on release 3.2. Sign-off takes at
most twelve runs, and release 3.0 uses all twelve, so the new tests follow three of
release 3.0's runs in the same simulation, each from both resets and on its own case
file. The twelve plusargs and release 3.0's part of each run are unchanged, and
``+test=invert_params`` and the others run a new test alone.

================ =============== ==================================================================
new test         follows         what it drives
================ =============== ==================================================================
invert_params    params          the flag alternated back to back at Fs/4, at Fs/64 and across
                                 the two limits; ramps of 1, 2, 128, 254 and 255 and none, with
                                 either flag; bits 63:17 of word 3 all set, all clear, each end bit
                                 and eight random patterns, with STAGE6, STAGE7 and LAST_TAG read
invert_discards  overlap         the flag on late, invalid and flushed descriptors, each with the
                                 opposite flag to the bursts around it; an underrun in an inverted
                                 burst; DISABLE with flags armed and queued
invert_reset     sample_reset    a sample reset mid-burst and at every quarter cycle from M-1 to
                                 M+1 and every cycle to M+19 of an inverted burst, each followed by
                                 a plain and an inverted burst; a fabric reset during an inverted
                                 burst, with STAGE6 read back as cleared
================ =============== ==================================================================

On release 3.0's RTL the nine other runs pass and these three fail at their first
inverted burst, at both grades (``burst 29 (descriptor 1) sample 1: dac_i 186 dac_q
-172, expected -172 186`` in params). With the exchange taken out of a scratch copy
of the model, all three pass on release 3.0's RTL, so they fail on the missing
exchange alone. ``make cases`` runs the model's test and generator and fails unless
every case file equals the committed one, release 3.0's 44 included; ``make
test-cases`` shows it failing on one changed sample.

The mutants on release 3.1's patched design, default and second draw at both grades, gave the
same figures as release 3.0's (15 of 20 control and 30 of 30 across the modules,
survivors 100, 102, 103, 108 and 109; 29 of 30 in the second draw, survivor 6, with
3, 12 and 14 set aside by rule and 5 proved equivalent). No mutant of any draw fell in
the new logic, so sixteen edits of it were tried by hand on scratch copies, and the
bench caught eleven: the flag's load enable stuck or inverted, INVERT read from bit
17, the armed flag stuck at 0, one output fixed to one channel, the flag one cycle
early in the mixer or in the ramp and gain, two cycles late, and a late, a flushed or
an invalid descriptor loading the flag.

Resync and drain tests
----------------------

Three more tests follow release 3.0's runs in the same way. They come from a second
patch (``tests/bench/resync_drain.patch``), which ``make bench-source`` applies after
the inversion patch, and ``model/gen_cases.py`` writes their case data
(``tests/cases/resync_*``, ``tests/cases/drain_*`` and ``tests/cases/drain_bank_*``).
``+test=resync`` and ``+test=drain_bank`` run one test alone, and ``+test=drain`` runs
the drain test followed by drain_bank.

============ ============= ===================================================================
new test     follows       what it drives and checks
============ ============= ===================================================================
resync       fabric_reset  both resets, then a sample reset and a fabric reset, each while idle
                           and in mid-burst. After each reset the test polls STATUS until
                           PENDING, SAMPLE_RESET and RESYNC are clear and reads IRQ_STATUS,
                           which must be exactly 0x40. After the fabric reset in mid-burst only
                           REQ_DONE is judged, since the burst may raise DONE first. With
                           REQ_DONE enabled, irq must follow it after the idle sample reset.
drain        discard_wrap  ten rounds with the mapper at a 30% pace: a burst A of 2 to 6 symbols
                           at Fs/16 to Fs/8, a descriptor X of 600 symbols that is late one
                           sample before A ends, a burst Y of 4 to 12 symbols with fraction 0,
                           and a burst Z of 3,000 symbols that keeps the mapper writing while
                           X's symbols are dropped. Y matches 602 + d cycles after X, for d = -1,
                           0, 1, 2, 4, 8, 16, 24, 32 and 48. It must carry its data for d >= 0
                           and go out on zero strobes with one underrun for d = -1, and Z must
                           be bit-exact in every round.
drain_bank   drain         22 rounds at d = 0 with the mapper at full pace. Five sweeps of four
                           rounds, behind X of 600, 5, 6, 7 and 8 symbols, start the mapper one
                           cycle later in each round, so that exactly one round of each sweep
                           writes the bank of Y's first symbol in a given cycle, which the test
                           checks. Two rounds stand apart, X of 7 with the mapper quiet through
                           the drain, and X of 8 with the mapper writing the 512th symbol from
                           X's last at M + 3 and none from M + 4 until after Y's first strobe.
                           Before the rounds the test loads a time with bits 30 to 47 set and
                           holds another value on ``tref_time``, and a snapshot is checked
                           before and after the rounds. Y and Z must be bit-exact in every
                           round.
============ ============= ===================================================================

The offset of Y follows from the RTL. X is late in its match cycle M, its length
reaches the gap count at M + 2, and its symbols are dropped from M + 3 to M + 602.
Y takes its first symbol in the cycle after its own match, and no symbol is dropped
from then on, so a match at M + 602 is the earliest with data. The test also checks
that A, X and Y are all buffered at X's match and that the mapper still has symbols
to write at X's last drop.

We ran the resync and drain tests at both grades on the RTL of commits 7c22ddc,
d735b53 and b0ab6de, with the two runs that carry them and with sign-off's seed
(``+verilator+seed+1``). On commit 7c22ddc the other ten runs passed.

========= ======== ================================================ ================================================
RTL       grade    resync                                           drain
========= ======== ================================================ ================================================
7c22ddc   btx      the six checks of REQ_DONE fail, since           Y goes out on zero strobes, with its underrun,
                   IRQ_STATUS reads 0x00 and irq stays low          for d = 0 to 32, and d = -1 and 48 pass
7c22ddc   btx128   as under ``btx``                                 as under ``btx``
d735b53   btx      pass                                             pass
d735b53   btx128   pass                                             pass
b0ab6de   btx      pass                                             pass
b0ab6de   btx128   pass                                             pass
========= ======== ================================================ ================================================

The first failures on commit 7c22ddc were the same at both grades, ``both resets:
IRQ_STATUS after the resync: 0x00c reads 0x00000000, expected 0x00000040`` in the
resync test and, at d = 0, ``burst 8 (descriptor 3) sample 1: dac_i 0 dac_q 0,
expected -2 1`` in the drain test. With Verilator's default seed the drain test also
failed on commit d735b53 under ``btx``, with the same line, since the mapper's draw
decides whether a write meets Y's first bank. With the resync and drain tests
sign-off's bench check took 20.1 s under ``btx`` and 18.1 s under ``btx128``, against
19.2 s and 17.9 s without them.

Y's first symbol must be read by M_Y - 4, where M_Y is Y's match cycle, to reach the
head for Y's first strobe. A write on its bank delays the read by a cycle. The mapper
writes consecutive symbols to consecutive banks, so a read waits for one write at
most. Since commit 0974eda the prefetch allows six reads in the stages and the FIFO
in place of four, so seven symbols wait at X's match, the head included. Y's first
symbol is then read before M behind X of 5 and 6, is at the read pointer behind X of
7, and is one skip behind it behind X of 8. The sweeps behind X of 600, 5 and 6 write
Y's first bank at M_Y - 4, where a credit of four reads that symbol behind the short
drains. The sweeps behind X of 7 and 8 write it at M_Y - 6, the earliest read with a
credit of six.

A scratch copy of the bench that logs when each symbol taken by a burst was read gave
these cycles for Y's first symbol, alike at both periods. "With the write" is the
round in which the mapper writes Y's first bank in the cycle of that read.

======== ======== ============================== ==============================
drain    due by   commit 7b43682, credit of four commit 6e7abe4, credit of six
======== ======== ============================== ==============================
X of 600 M + 598  M + 589 or M + 590             M + 589 or M + 590
X of 5   M + 3    M + 3, with the write M + 4    before M
X of 6   M + 4    M + 4, with the write M + 5    before M
X of 7   M + 5    M + 4, with the write M + 5    M + 3, with the write M + 4
X of 8   M + 6    M + 5, with the write M + 6    M + 4, with the write M + 5
======== ======== ============================== ==============================

We built the bench with scratch copies of ``rtl/btx_sym_buffer.sv`` and
``rtl/btx_sram_512x32.sv`` (the bank's ports changed in commit 6e7abe4, so both files
come from the same commit) and ran drain_bank alone at 8.68 ns and at 7.8125 ns with
seeds 1, 3 and 7. The mapper draws no stall in drain_bank, and every seed gave the
same result.

=============================== ===================================================
RTL                             drain_bank, at 8.68 ns and at 7.8125 ns alike
=============================== ===================================================
7b43682's buffer                fails rounds 9 and 11, the rounds behind X of 5 and
                                6 that write Y's first bank at M_Y - 4
6e7abe4                         pass
6e7abe4, mutant 16              pass, Y's first symbol read at M + 596 behind X of
                                600, M + 597 with the write
6e7abe4, mutant 25              pass, Y's first symbol read at M + 5 behind X of 8
                                in round 5
6e7abe4, read_credit's pop      pass, Y's first symbol read at M + 4 behind X of 7,
term stuck at 0                 M + 5 with a write on its bank at M + 4
6e7abe4, ``tref_load_q[5]``     fails at the first snapshot and in every round
inverted
=============================== ===================================================

In each failing round of commit 7b43682's buffer Y goes out on zero strobes from its
first strobe and the events show one underrun. The first failure is ``burst 28
(descriptor 23) sample 1: dac_i 0 dac_q 0, expected 63 56``.

On commit b0ab6de the rounds behind X of 600 caught mutant 16 and the rounds behind X
of 5 and 6 caught mutants 94 and 25, each through one cycle of Y's first read. With a
credit of six, mutants 25 and 94 cost that read one cycle at most, and mutant 16 makes
every drain end like one of seven symbols. Y's first symbol is then still read by its
deadline with a write on its bank, so these mutants pass drain_bank. The default draw
no longer picks read_credit's pop term, whose expression changed with the credit.

The inverted load select is the second draw's survivor 10 on commit b0ab6de. With it,
bits 30 to 35 of the count follow the registered ``tref_time`` in every cycle but that
of a load. The loaded time sets them and ``tref_time`` is 0 there afterwards, so the
snapshot reads 281406258426976 where the counter holds 281473904161878 or more, and no
burst matches.

Sign-off's mutants check on commit 6e7abe4 gave the results below, with the bench of
that commit and with the rounds above.

======= ======= ======================================= =======================================
draw    grade   bench of commit 6e7abe4                 with the rounds above
======= ======= ======================================= =======================================
default btx     28 of 30, survivors 16 25; 15 of 20     as before
                control, survivors 101 103 104 109 110
default btx128  as under ``btx``                        as before
second  btx     not run                                 28 of 30, survivors 3 7, with 12 and 14
                                                        set aside by rule and 5 proved
                                                        equivalent; 20 of 20 control
======= ======= ======================================= =======================================

The default draw set aside 12 across the modules and 94 in control logic by rule,
without proof. Mutant 94 holds symbol bank 2's pin-register load enable at 1 (``unread
!= 12'd0`` stuck at 1). The pin registers then load in every cycle, and the macro
takes their address and data only in a cycle with ``men_q`` high, which this mutant
does not change, so it only costs power. The control survivors 101, 103, 104, 109 and
110 are release 3.0's 100, 102, 103, 108 and 109, numbered anew, and the reasons under
Known weaknesses still hold. Mutants 16 and 25 lie in the symbol buffer's skip logic
of release 3.2, and no test at the ports catches them (see Known weaknesses). In the
second draw the discard_wrap run now catches 10, the inverted load select, and the
survivors 3 and 7 are release 3.0's 3 and 6. We did not run the second draw under
``btx128``.

The new rounds add 152,859 sample cycles to the discard_wrap run, which is the
longest, at 402,622 under ``btx``. Sign-off's bench check before and after them, run
one after the other on one machine:

======================== ============== ============= ================= ================
sign-off bench check     ``btx`` before ``btx`` after ``btx128`` before ``btx128`` after
======================== ============== ============= ================= ================
check time (s)           22.4           23.1          29.2              24.8
``rtl_simulation_s``     10.08          10.23         10.06             11.18
discard_wrap run (s)     2.31           3.43          2.72              3.85
======================== ============== ============= ================= ================

Project checks
--------------

``make signoff`` runs these checks on the routed design after sign-off, with
sign-off's extracted parasitics. The input paths, clock report, stage balance and
power breakdown depend on the period, so they run once for each grade (``GRADE=btx``
or ``GRADE=btx128``), as do the path excerpts, with their reports in
``build/checks/btx`` and ``build/checks/btx128``. Each check has a ``test-``
target that runs it on a bad input and passes only when the check fails there.

=========================== ==============================================================
target                      what it checks
=========================== ==============================================================
``make scan-shift``         a shift through all eight chains on the final netlist
``make four-state``         no control output unknown after reset (Icarus)
``make clock-report``       insertion, skew and DAC registers per corner and mode
``make stage-balance``      arithmetic stages' worst slacks against each other
``make restart-fanout``     sinks of the restart copies and of every register in their fan-in
``make no-topmetal2``       no TopMetal2 shape in the GDS
``make utilization``        core utilization of a database
``make check-floorplan``    the floorplan and scan targets on the placed design
``make check-handoff``      the hand-off views against the routed database
``make input-paths``        a buffer at every input pin, and the input paths in both modes
``make trunk-clones``       no trunk repeater copied by the tree builder (flow guard)
``make proof-seed-zero``    the seed step's zero test against a zero sum (Yosys SAT)
``make power-breakdown``    sign-off's workload power by unit and kind, to 0.01 mW
``make test-bench-walk``    the bench's phase-walk assertion on a good and a bad input
=========================== ==============================================================

The SDC sets no limit on clock-path slew, so no project script reads it. Sign-off's
clocks check holds clock-pin slew to 150 ps at the typical corner. Burst latency on
the final netlist is checked by the gate-level runs, because their bench checks the
latency of every burst.

Mutants
-------

Sign-off's mutants check draws 20 mutants in control logic and 30 across the modules.
The bars are 14 of 20 and 26 of 30. Each draw also sets aside 12 mutants by rule,
without proof, and draws others in their place. Each of those changed only a RAM's
idle pins, unused reads or word order, or the scan mode. The default draw (seed 1)
runs in CI and in every sign-off run. The second draw (``signoff run --only mutants
--seed 2``) is run apart from CI and ``make signoff``, and the table gives it for
releases 2.0 to 3.0.

=========== ====== =================================== =================================== ===================================
draw        grade  release 2.0's bench (97cb0d2)       release 2.1 (run r23)               release 3.0
=========== ====== =================================== =================================== ===================================
default     btx    30 of 30; 15 of 20 control,         30 of 30; 15 of 20 control,         30 of 30; 15 of 20 control, as
                   survivors 100 102 103 108 109       survivors 100 102 103 108 109       in 2.1 (run r29)
default     btx128 30 of 30; 13 of 20 control,         30 of 30; 15 of 20 control,         30 of 30; 15 of 20 control, as
                   survivors 96 100 102 103 107 108    survivors 100 102 103 108 109       in 2.1 (run r29)
                   109
second      btx    25 of 30, survivors 3 4 6 10 14;    28 of 30, survivors 3 6;            28 of 30, survivors 3 6;
                   20 of 20 control                    20 of 20 control                    20 of 20 control (record r28)
second      btx128 25 of 30, survivors 3 4 6 10 14;    28 of 30, survivors 3 6;            28 of 30, survivors 3 6;
                   20 of 20 control                    20 of 20 control                    20 of 20 control (record r28)
=========== ====== =================================== =================================== ===================================

In release 2.0 the bench caught 13 of 20 control mutants at 7.8125 ns, under the
bar, so that grade was not signed off. Mutants 96 (the descriptor crossing's command
capture enable stuck on) and 107 (history gate 1's restart copy stuck off) were caught
at 8.68 ns only. Both causes are fixed latencies in fabric cycles, which count more
sample cycles at 128 MHz, and no walk of the phase alone reaches them. Release 2.1's
bus run catches 96 and its sample_reset run catches 107 at both periods (record r23),
and no test reaches them at one period only.

Release 2.1's tests also caught three survivors of release 2.0's second draw:

- 4, the AHB register block's refusal flag in its hold logic, caught by a CTRL write
  that is not a word while a request is blocked.
- 10, the time-reference port load register without reset, caught by a load at the
  edge that releases a sample reset.
- 14, the test-mode bypass of the fabric reset synchronizer, caught by a fabric reset
  with ``test_mode`` high.

Release 3.0's RTL moved the draws a little. In the default draw, mutant 12 is now the
branch filters' stage 2 enable stuck at 1 at a gate, which sign-off sets aside by its
rule for clock-gate enables. In the second draw (release 3.0's RTL, commit 1ba9367)
mutants 12 (a new gate's test enable inverted) and 14 (a bank's read register stuck
at 1) are set aside by rule, and 5 (a constant bit of the mixer) is proved
equivalent. The testbench did not change, so no new test answers a survivor, and the
gated RTL brought no new one.

Coverage
--------

Coverage runs in CI under ``btx`` and in every sign-off run. In run r23 it rose from
98.48% to 98.78% of branches with release 2.1's bench, with 99.81% of lines in both.
Runs r28 and r29 passed sign-off's coverage check on release 3.0's RTL, and their
records do not give its figures.

Known weaknesses
----------------

The weaknesses of the layout, the power figures and the hand-off views are kept in
the Release notes. Those of verification follow.

Mutant survivors
~~~~~~~~~~~~~~~~

No test at the ports reaches the five control survivors of the default draw, at
8.68 ns and at 7.8125 ns alike. The numbers are those of release 3.0, and on commit
6e7abe4 the same mutants are 101, 103, 104, 109 and 110.

- 100, the seed clock enable stuck on. It is equivalent. The seed is then negated in
  every derivation step, and the 24 steps after it is loaded negate it an even number
  of times before anything reads it. Sign-off's proof stops at 8 time frames, short
  of the 42 steps that the difference lasts.
- 102 and 103, the descriptor crossing's resync wait and the push flag that it reads.
  Both act only on a resync request that arrives while a push is still writing. A
  push taken before a fabric reset ends about 80 ns later, inside the 160 ns minimum
  reset, and the request only follows the release through the synchronizers. In the
  fabric_reset and reset_push runs, 301 requests arrived at least 208 ns after the
  last push.
- 108, the burst control's restart copies without their reset. It is equivalent while
  ``clk_sample`` runs, which the specification requires during a reset, because the
  restart input is held low in reset and the first sample edge clears the copies. The
  sample_reset run drops the sample reset across the restart cycle, four times while
  the restart registers are high, and the mutant still passes.
- 109, the sample side's full-queue refusal stuck off. The fabric-side level never
  lies below the sample side's count, so a push at a level of 64 gets ERROR first,
  and the interface's OVERFLOW outcome for a full sample-side queue is unreachable.
  The bench only checks that those flags never rise.

The second draw leaves two module mutants alive at both periods, and no test at the
ports reaches them:

- 3, the crossing's captured command without its reset. The command register is read
  only with ``request_start_q``, which is high only in the cycle after a capture, so
  its reset value never reaches an output.
- 6, ``seed_zero_q`` stuck at 0. The seed step runs only for a valid descriptor,
  whose rate word of 2**26 to 2**30 plus the rounded fraction product (less than the
  rate) never sums to zero modulo 2**32, so the flag is 0 in every derivation.

On commit 6e7abe4 the second draw numbers them 3 and 7. Its mutant 10, copy 5 of the
time counter's load register inverted, survived on the RTL of commits d735b53 to
b0ab6de. The drain_bank test now loads a time with bits 30 to 47 set and catches it.

The spectral inversion flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A flag one cycle late is not seen at the port. Sample 0 of every burst is (0, 0),
  because the filter history is empty, so a late switch only exchanges zeros. The
  bench checks that a burst's last sample carries its own flag and that sample 1 or 2
  of the next burst carries the next one's, not sample 0 itself. The hand edit that
  delays the flag by one cycle passed every run.
- The reset values of the flag registers are not seen at the port, because every
  restart loads the flag and the port is zero outside bursts. Four such hand edits
  passed, and they look equivalent rather than missed.
- A refused push and a time load during an inverted burst are not run with the flag.
  A refused push cannot carry a different staged word, and the time load's rule is
  the same as for a plain burst.

The resync and drain tests
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Behind X of 600 the skip count reads Y's first symbol eight or nine cycles before it
  is due.
  Behind a drain that no skip gets ahead of, the read credit reads it two cycles
  before, and one cycle before with a write on its bank. A fault that costs that read
  a single cycle is therefore not seen at the ports, and mutants 16 and 25 are of this
  kind.
- Mutant 16 stops the double skip. The read pointer then moves one symbol a cycle, as
  fast as the drops, and every drain ends like one of seven symbols, with Y's first
  symbol read at M_Y - 6, or at M_Y - 5 with a write on its bank.
- Mutant 25 stops a skip only while exactly 512 symbols are unread. It costs a cycle
  only when the mapper's write takes the bank of the symbol to skip in that cycle. A
  later write can make Y's first read wait once more at most, so that read still comes
  by M_Y - 4.
- Apart from Y's first read, mutants 16 and 25 change only the occupancy behind
  ``sym_ready``, by a few skipped symbols near a full buffer. The interface gives no
  exact level at which ``sym_ready`` falls, so the bench does not judge it.
- The drain is judged by Y alone, at the ports. A drain that loses k cycles shows only
  at offsets below k, so a loss of one cycle shows only at d = 0.
- Y always has fraction 0, so its first strobe comes in the cycle after its restart.
  Later first strobes leave more time and are not run here.
- REQ_DONE after a resync is judged after one reset of each kind while idle and in
  mid-burst. The reset sweeps through a push or a snapshot (reset_push) still mask it,
  so a resync that meets a request in flight is not judged.

What sign-off leaves out
~~~~~~~~~~~~~~~~~~~~~~~~

The ``signoff`` command reports what it left out or estimated, and these notes bear
on the result (run r29, as in runs r22 and r23):

- The kit's RC rules are nominal only, so the slow and fast corners take 1.12 and 0.88
  times their capacitance.
- The SRAMs are black boxes in LVS and are not checked inside.
- The equivalence check compares the design with ``scan_en`` and ``test_mode`` at 0
  only, and leaves the scan outputs out.
- The crossings check is structural. Gray coding, pulse widths and data stability are
  left to the testbench, and the shift mode is not searched.
- Power comes from a run without cell delays, so glitch power is left out, and the IR
  analysis is static with ideal supplies on every TopMetal1 pin shape.
- The router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default
  rule are held to the LEF's spacing rather than the rule's.
- The resets are timed by ``set_max_delay`` alone, with no port budget.
- The mutants check set aside 12 mutants by rule, without proof, and drew others in
  their place.
- The DRC run treats the SRAMs as black boxes, and the density rules were not checked.
  In a release of over 10,000 cells the kit's extra rules are not run, so both grades'
  release runs left them out (runs r23 and r29). On run r23's GDS, ``signoff run
  signoff/btx128.toml --only drc`` without the release bars ran all 862 rules (590 at
  the release bars) and passed. The same command on run r29's GDS ran all 862 rules
  and passed.
