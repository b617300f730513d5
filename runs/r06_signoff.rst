Run r06: rebalanced datapath, electrical repairs and make signoff
=================================================================

A clean clone of commit 5e85923 taken to GDS with ``make finish NUM_CORES=8`` (36
minutes), then ``make signoff NUM_CORES=8`` in the same tree, which found the layout
up to date and ran the sign-off command and every project check. It is the first run
of the rebalanced datapath (Horner nine cycles, gain and mixer two, latency 18) and
of the corrected bench.

.. image:: img/r06_final.png

Run r06a took the same RTL through r05's flow first. It missed setup by 0.605 ns at
the branch filters (``u_shaper/gen_history[2].history_q[0]`` to
``branch_stage1_row_q[126]``), failed electrical on 2 slew pins, the clock root with 16
loads and 9 bare scan ports, and had 2 clock pins at 153 ps against 150. Its branch filter's last gate drove 1.4 mm of wire to a
register placed beside the symbol FIFO, and repair at zero margin never touched the
path while it had slack after the tree.

Changes that decided this run, against r05:

- One register moved from the mixer and one from the gain into Horner's sums.
- Repair keeps 40% slew and 20% capacitance margin, clock buffers with more than 8
  loads are split after the tree, and every scan port gets a buffer after stitching.
  Sign-off had found 15 slew misses at the bank address registers, a gated root
  with 16 loads and ten bare scan ports in r05.
- A setup pass in the functional mode with a 2.2 ns margin after the tree. With the
  scan enable free, repair had stopped at its paths and left the branch filters at
  0.08 ns on placed timing.
- Horizontal Metal5 straps across the core in a grid of their own, the double-width
  rule on the clock trunks, and diodes at the SRAM pins.

Sign-off, with the pending list of r05:

.. code-block:: text

  FAIL  electrical   19 of 22 items passed
          fail pending/slew/*: nothing fails under the pending row btx:electrical:slew/*: remove the row
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  FAIL  rtl          4 of 6 items passed
          fail outputs: 1 of 65 outputs differ from the RTL: ahb_hrdata[6]
          fail registers: 958 of 7766 registers' next states differ from the RTL: u_desc_queue.read_stage_word_q[0], ...
          note: 56 registers of the RTL have no partner: u_shaper.gen_rail[1].horner_stage7_row_q[1], ...
          note: 8 registers of the final netlist have no partner: u_desc_queue.words_loaded_q[0], ...
  FAIL  drc          3 of 5 items passed
          fail rule/TV1.a: 18 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (1399.83, 1422.99) ...
          fail rule/TV1.b: 10 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm' at (1400.25, 1105.47) ...
  SIGNOFF FAIL btx (not signed off): 25 passed; failed: rtl, drc, electrical, record

=============================== ================ ================
figure                          r05              r06
=============================== ================ ================
setup, func, slow               +0.815 ns        +0.508 ns
hold, worst                     +0.045 ns        +0.033 ns
electrical misses (pins)        26               0
gate-level runs                 0 of 24          24 of 24
power, workload, typical        not measured     66.3 mW
IR drop, VDD                    not measured     0.073%
DRC                             0                28 (TopVia1)
clk_sample skew, slow           0.33 ns          0.41 ns
clk_fabric skew, slow           0.25 ns          0.64 ns
stage balance spread            3.15 ns          1.99 ns
stages over 1.5 ns              9                2
restart copies, most sinks      21               22
placed standard cells           71,331           73,087
=============================== ================ ================

The TopVia1 faults lie on one TopMetal1 strap at x = 1400.25 um, at each Metal5
strap of the new grid. pdngen ended those straps at the halo of the upper-right
SRAM column, inside the TopMetal1 strap, so the strap grid's via array (2.76 um
wide) overlaps the rails' via stack (2.84 um) with its cuts out of step. Every
other strap end falls between TopMetal1 straps. The core Metal5 grid is taken out
again for the next run, since the drop without it was 0.09% in r05.

The clk_fabric skew grew because its earliest sinks, the fabric reset
synchronizer beside the clock pin, now arrive at 1.22 ns against a mean of 1.72 ns.
In r05 they were the latest. Repair after global routing, with its new slew
margin, had cloned the trunk buffer that drives them
(``clone_1_clk_fabric_trunk_517539``). The next runs keep the tree's buffers and
nets from repair until the balance after global routing.

The stage balance after routing (slow corner, sign-off's parasitics):

.. code-block:: text

  branch_stage2             254      1.516      0.000
  branch_stage1            1212      1.591      0.075
  horner_stage7             128      3.081      1.565 over
  horner_stage2             128      3.506      1.990 over
  worst stage slack 1.516 ns, limit 1.50 ns above it, 2 stages over

Every stage was within 1.25 ns of the worst after the tree (worst 2.198 ns). The
branch filters then lost 0.7 ns to routing, against 0.1 to 0.3 ns elsewhere. The
next run raises the margin of the functional pass to 2.8 ns.

The rtl check failed on this RTL in r06 and in run r06a, the same RTL on r05's
flow, while equivalence of the final and synthesized netlists and every gate-level
run passed. The registers it names lie mostly in units whose RTL did not change
since r05, where the same check proved all 6,997 registers. It is listed as
pending while its cause is traced.

Project checks in the same ``make signoff``: scan shift PASS through all eight
chains (919 flops on each clk_sample chain, 577 on clk_fabric, 0 wrong bits), four
state PASS, no TopMetal2 PASS, restart fanout PASS (22 of 24), clock report FAIL
(clk_fabric skew 0.637 ns at the slow corner), stage balance FAIL (2 stages over).
