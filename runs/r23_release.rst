Run r23: release 2.1
====================

Release 2.1 changes only the testbench and the release bars: the RTL, constraints and
flow are release 2.0's. Run r23 was a clean ``make signoff RELEASE=1`` of commit
9c89959 from an empty build folder at 8 threads, with both grades released
(``RELEASED_GRADES``), 92 minutes in all. The two sign-off runs took about 16 minutes
of it, side by side.

Sign-off
--------

==================== ======================================== ==========================
configuration        verdict                                  checks
==================== ======================================== ==========================
``btx``, 115.2 MHz   SIGNOFF PASS, release bars               30 passed, lock included
``btx128``, 128 MHz  SIGNOFF PASS, release bars               30 passed, lock included
==================== ======================================== ==========================

Not applicable in both: frozen, rebuilt, levels and faults, as in run r22. The record
check passed on the committed ``runs/signoff.csv`` with no renewal: every recorded
figure equals run r22's (setup +1.047 and +0.1795 ns, hold +0.060 ns, 62.585 and
69.419 mW, bench cycles 165,357 and 165,428, latency 18).

Every project check passed: the seed zero proof, input paths and pin buffers (137
buffered inputs, setup +1.588 and +0.721 ns, hold +0.081 ns), scan shift, four-state,
no TopMetal2, utilization (58.05%), restart fanout, the unit picture, the hand-off
views and their check, and for each grade the path excerpts, the clock report and the
stage balance. The path excerpts, the unit picture and the reports of the clock report,
stage balance and restart fanout are byte-identical to run r22's, so r22's record
holds the excerpts and pictures of this layout.

Layout
------

The final DEF, ODB and netlist are byte-identical to run r22's, as expected with the
same RTL, constraints, flow and thread count. The GDS and the hand-off GDS and SPEF
differ from r22's only in their dates: with the 277 BGNLIB and BGNSTR timestamps
zeroed the two GDS files are equal, and each SPEF differs in its ``*DATE`` line alone.
The layout picture and unit picture are r22's (``img/r22_final.png``,
``img/r22_units.png``).

Sign-off's DRC at the release bars leaves out the kit's extra rules for a release of
over 10,000 cells, now for both grades. Run r22's ``btx128`` run, made without the
release bars, ran them on this layout and found nothing. A separate ``signoff run
signoff/btx128.toml --only drc`` without the release bars on this run's GDS ran all
862 of the deck's rules in 22.5 minutes (the release runs ran 590) and passed, with the
SRAMs as black boxes and density not checked.

Testbench
---------

Release 2.0's testbench caught 13 of 20 control mutants at 7.8125 ns against a bar of
14. Mutants 96 and 107 were caught at 8.68 ns only, by the bus and sample_reset runs.
Their logs at 8.68 ns (a burst that never came after an ENABLE, and wrong first samples
of the earliest burst after a sample reset), and both mutants rerun at both periods
with the bench's cycle counts printed, give the cause:

- 96 makes the crossing's held command follow ``ahb_hwdata`` in every fabric cycle
  after the request. The sample side captures the command 4 to 5 sample periods
  after the request toggles (31.3 to 39.1 ns at 7.8125 ns, 34.7 to 43.4 ns at
  8.68 ns). The first transfer after a command that changes ``ahb_hwdata`` was the
  status poll's data phase, 40 ns after the request, so at 8.68 ns the capture came
  after it in some alignments and at 7.8125 ns never. No check read the snapshot of
  a command that was followed at once by other writes, where the data changes 20 ns
  after the request.
- 107 leaves history position 1 uncleared by the restart unless a strobe falls in the
  restart cycle. Only a burst cut by a sample reset leaves symbols in the history
  (a burst that ends normally has shifted in zeros), and after the release the
  strobes go on at the cut burst's rate and shift zeros in. The host's path from the
  release to the burst (resync, ENABLE, PUSH, prefetch) is a fixed number of fabric
  cycles, 56 to 60 sample periods at 8.68 ns and 61 to 66 at 7.8125 ns up to the
  enable, and the start 70 cycles later. At Fs/64 that came within two strobes of the
  release in a few alignments at 8.68 ns and in none at 7.8125 ns.

Neither cause is an alignment that a walk of the phase alone reaches: both are fixed
latencies in fabric cycles, which count more sample cycles at 128 MHz. The phase walk
is added for the coverage of asynchronous clocks that the specification asks for,
and the two mutants are answered by tests of what the specification says about
commands and the history.

Additions, each only added to release 2.0's bench. Against commit 793d5c8,
``git diff 793d5c8 -- tb`` changes two lines of the bench, the ``test_mode`` tie into a
driven pin and the port copy's sensitivity list, which gains ``test_mode``; every other
line is added. ``tb/pending`` lost its one row, which nothing fails under now. The design
files change only the eight crossing runs' plusargs. The additions:

======================================= ======================= ================================================
addition                                run                     reaches
======================================= ======================= ================================================
fabric period 20.026 to 20.086 ns       eight runs that cross   the whole sample period of alignments in each
(``+fabric_ns``), phase monitor and     clocks; four keep       run; ``+walk`` fails a run whose bus transfers
``+walk``                               20 ns                   miss one of 32 bins (``make test-bench-walk``
                                                                fails it on a 10 ns sample clock)
snapshot value and SNAP_VALID after a   bus                     a command followed at once by other writes
SNAPSHOT followed by refused writes                             (mutant 96 at both periods)
and by CTRL writes of 0
CTRL writes that are not words while    bus, sample_reset       a plain two-cycle ERROR with no wait state while
a request is outstanding and during a                           blocked (second draw's mutant 4)
sample reset
sample reset in each cycle from M - 1   sample_reset            the restart loads and the delayed restart copies;
to M + 19 of the restart window                                 started count 0 up to M, 0 or 1 later, 1 once
                                                                the burst reached the DAC; LAST_TAG follows
burst staged before a sample reset,     sample_reset            a restart within two Fs/64 strobes of the
ENABLE and PUSH repeated until taken,                           release, with the cut burst's symbols still in
start kept at the earliest the engine                           the newest history positions (mutant 107 at
meets, 128 resets over a symbol period                          both periods)
twice
time loads at the edge that releases    sample_reset            the load register's reset (second draw's
a sample reset and at the next edge                             mutant 10); the specification's time counter
                                                                now says which edge counts
fabric reset with ``test_mode`` high    fabric_reset            the synchronizer bypass: a write at the first
                                                                fabric edge after the release is taken (second
                                                                draw's mutant 14)
======================================= ======================= ================================================

The twelve runs take 4.06 s under ``btx`` and 4.13 s under ``btx128`` in this run's
bench check (sign-off's ``rtl_simulation_s``), against 3.29 s and 3.25 s in run r22,
well inside the 40 s bound. The sample_reset run grew most (about 1.8 s). Each run is
bit-exact with a latency of 18 in every burst, and the gate-level runs of both grades
passed (24 of 24 each).

No new run, alignment or check found a fault in the design, so the RTL is release
2.0's.

Mutants
-------

Caught and survivors by number, from ``signoff run --only mutants`` on release 2.0's
testbench (commit 97cb0d2) and on release 2.1's (commit 9c89959), with the same RTL
and so the same draws:

========== ====== ===================================== =====================================
draw       grade  release 2.0's bench                   release 2.1's bench
========== ====== ===================================== =====================================
default,   btx    30 of 30; 15 of 20 control,           30 of 30; 15 of 20 control,
seed 1            survivors 100 102 103 108 109         survivors 100 102 103 108 109
default,   btx128 30 of 30; 13 of 20 control,           30 of 30; 15 of 20 control,
seed 1            survivors 96 100 102 103 107 108 109  survivors 100 102 103 108 109
second,    btx    25 of 30, survivors 3 4 6 10 14;      28 of 30, survivors 3 6;
seed 2            20 of 20 control                      20 of 20 control
second,    btx128 25 of 30, survivors 3 4 6 10 14;      28 of 30, survivors 3 6;
seed 2            20 of 20 control                      20 of 20 control
========== ====== ===================================== =====================================

Each draw also set aside 12 mutants by rule (a RAM's idle pins, unused reads or word
order, or scan mode), and the second draw proved one equivalent (5). The bars are 26
of 30 across the modules and 14 of 20 in control logic. Release 2.1 catches 96 with
the bus run and 107 with the sample_reset run at both periods, and in the second draw
4 with bus, 10 with sample_reset and 14 with fabric_reset. The known weaknesses in
the Verification document give the reason why no port test reaches 3, 6, 100, 102,
103, 108 and 109. Coverage rose from 98.48% to 98.78% of branches (lines 99.81% in both).

Restart decision
----------------

Read on this run's layout, from sign-off's slow-corner timing of the functional mode:
the 31 restart copies are reached with +2.098 ns at 7.8125 ns and +2.965 ns at 8.68 ns,
the worst being ``u_shaper/restart_copy_q[10]``, from the time counter's load register
(``u_slot_timer/tref_load_q``) through the load multiplexer and the start comparison.
Run r22's record gave +1.90 ns from run r20's layout; r22's own timing, with the same
layout as this run, gives the same +2.098 ns.

CI
--

``make ci`` on a clean clone of 9c89959 with an empty HOME, at ``CI_CORES=6`` beside
this run's 8 threads: ``ci: 13 passed, 0 failed`` in 15.6 minutes. It now runs the
mutants of both grades (141 to 146 s each at 6 cores) and ``make test-bench-walk``,
within the 20-minute aim.
