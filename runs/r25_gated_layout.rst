Run r25: first layout with the branch-filter and SRAM gates
===========================================================

Run r25 was ``make signoff`` of the RTL and flow of commit 337d019 (built as 8fb4859,
the same files before the power breakdown was committed ahead of it) at 8 threads.
It took the three changes that run r24's breakdown priced first:

- each stage of each of the eight branch filters behind its own clock gate, enabled in
  the cycle after its input changed (24 gates, estimate 7.7 mW at 115.2 MHz);
- the address and data registers at the five SRAMs' pins loaded only for an access
  (5 gates, estimate 1.1 mW);
- every leaf buffer of the tree in sg13g2_buf_4 in place of sg13g2_buf_8 (estimate
  4.0 mW).

Synthesis gave 60,107 cells (release 2.1: 60,039) and the flow reached the GDS in
66 minutes with no global-route overflow and no DRC.

.. image:: img/r25_units.png
   :width: 560

Sign-off
--------

Both grades passed 28 checks and failed two: the rtl check and the record. The record
fails on purpose, since the power and the slack moved (115.2 MHz)::

    fail excepted_endpoints: 2076, recorded as 2070 (within 0.02)
    fail power_mw: 49.761, recorded as 62.585 (within 1.25)
    fail setup_slack_ns: 1.2469, recorded as 1.047 (within 0.174)

The rtl check compared the netlist with the RTL and left 32 compare points to random
runs::

    fail random: 32 differences from the RTL in 64 random runs of 20000 cycles:
      u_sym_buffer.gen_bank[3].u_bank.u_macro/A_DIN[24] in cycle 0, ...
    note: not a full proof: 32 of 21799 compare points rest on 20000 random cycles
      (u_sym_buffer.gen_bank[0].u_bank.din_q[24], ...)

The symbol banks write bits 31:24 of every word as zero and never read them. In
release 2.1 those bits sat in free-running registers whose input was zero, so after
the first clock both sides held zero. Behind the new gate they keep their random
start until the first access, and the comparison reads them from cycle 0. Commit
1ba9367 therefore registers only the 24 bits that a bank writes and ties the macro's
upper data pins to zero. The chip sees no difference, and the banks lose 32 registers.

Every other check passed at both grades, among them the bench (12 runs, bit-exact,
latency 18 in every burst, 100% throughput), coverage, equivalence, the gate-level runs
(24 of 24), slack, clocks and power, and the mutants with the same five control
survivors as release 2.1 (100, 102, 103, 108 and 109, 15 of 20) and 30 of 30 across the
modules.

Power
-----

``make power-breakdown`` on this run's two sign-off folders, against run r24:

=================== ============= ============= ============= =============
kind (mW)           r23, 115.2    r25, 115.2    r23, 128      r25, 128
=================== ============= ============= ============= =============
clock network       18.850        12.568        20.890        13.918
register clock pins 21.962        15.487        24.347        17.151
register data       8.664         8.723         9.624         9.690
combinational       12.965        12.876        14.400        14.301
SRAM                0.129         0.092         0.144         0.102
leakage             0.015         0.015         0.015         0.015
total               62.585        49.761        69.419        55.177
=================== ============= ============= ============= =============

The cut is 12.82 mW (20.5%) at 115.2 MHz and 14.24 mW (20.5%) at 128 MHz, against the
12.19 and 13.54 mW that r24 estimated for the same changes. The branch filters fell
from 8.020 to 2.677 mW at 115.2 MHz, their 24 gates each pass 12.08% of the clock edges,
and the SRAM macros fell from 0.129 to 0.092 mW. The tree now has 527 leaves in
sg13g2_buf_4 (5.31 mW) and 368 in sg13g2_buf_8 (0.40 mW, 1.08 uW each), which toggle
rarely because they sit behind gates.

Clock tree and stage balance
----------------------------

The project's clock report passed at both corners, but the tree came out with its
latest sink at 2.612 ns and a skew of 0.564 ns at the slow corner (release 2.1: 2.495
and 0.318 ns)::

    clk_sample     6392     2.047     2.612     2.289     0.564
    clk_sample earliest u_nco/cordic_stage7_vector_q[20]$_DFF_P_/CLK, latest u_burst_ctrl/armed_freq[11]$_DFF_P_/CLK

The latest sinks are the burst control's gated branches, whose gates sit on leaves
that the tree builder stretches over up to 1.3 mm. Run r26 finds the cause and keeps
sg13g2_buf_8 on such leaves.

The stage balance failed by 11 ps at 8.68 ns::

    horner_stage6              96      1.834      0.000
    horner_stage9              32      3.345      1.511 over
    worst stage slack 1.834 ns, limit 1.50 ns above it, 1 stages over

The worst stage is one endpoint, ``gen_rail[1].horner_stage6_a1_q[16]``, whose input
is driven by a sg13g2_o21ai_1 through 96 fF of wire (1.46 ns slew), after a
sg13g2_buf_1 with 120 fF; every other endpoint of that stage has at least +2.10 ns.

Not run and open
----------------

- The rtl check's failure is answered in the RTL; this layout was not built again.
- The second mutant draw was not run on this RTL.
- The worst setup slack at 7.8125 ns was +0.379 ns and hold +0.051 ns; the SRAM lead
  was still set on estimates in this flow.
