Run r29: release 3.0
====================

Run r29 built release 3.0's layout and signed it off. It started from run r28's
synthesis, floorplan and placement, whose inputs are unchanged, copied into an empty
work folder, and ran the flow's tree, routing and finishing steps at 8 threads with the
flow of commit 356049b: each register that the tree builder hangs on a branch net gets
a sg13g2_buf_4 leaf of its own (21 registers). It took 52 minutes. Then
``make -o finish signoff RELEASE=1 NUM_CORES=8`` ran sign-off with the release bars
for both grades and every project check, at commit 1ee9d3c, whose flow, RTL and
constraints are 356049b's and whose record was renewed from run r28.

.. image:: img/r29_units.png
   :width: 560

Sign-off
--------

=================== ===================================== ===============================
configuration       verdict                               checks
=================== ===================================== ===============================
``btx``, 115.2 MHz  SIGNOFF PASS, release bars            30 passed, lock included
``btx128``, 128 MHz SIGNOFF PASS, release bars            30 passed, lock included
=================== ===================================== ===============================

::

    SIGNOFF PASS btx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS btx128: 30 passed; not applicable: frozen, rebuilt, levels, faults
    slew/func/typ_1p20V_25C 70.676 ps (at most 150), u_desc_cdc/u_count_sync/sync_stage_q[10]$_DFF_PN0_/CLK; 0 of 6932 pins over

The record check passed against r28's figures (19 of 19), and the power goals held:
49.091 mW against 53.2 mW and 54.436 mW against 59.0 mW. The mutants caught 15 of 20
control mutants and 30 of 30 across the modules at both grades, with release 2.1's
survivors (100, 102, 103, 108, 109). The gate-level runs passed 24 of 24 at each grade,
and the rtl check proved every compare point.

Every project check passed: the seed zero proof, input paths and pin buffers, scan
shift through the eight chains, four-state, no TopMetal2, utilization (58.12%),
restart fanout (21 of 24), the unit picture, the power breakdown of each grade, the
hand-off views and their check, and for each grade the path excerpts, the clock
report and the stage balance.

Figures
-------

================================ =================== =================== ===================
figure                           2.1, r23            3.0, r29, 115.2     3.0, r29, 128
================================ =================== =================== ===================
workload power                   62.59 / 69.42 mW    49.09 mW            54.44 mW
setup, slow corner               +1.047 / +0.180 ns  +1.325 ns           +0.457 ns
hold, fast corner                +0.060 ns           +0.050 ns           +0.050 ns
``clk_sample``, slow             2.176 to 2.495 ns   1.987 to 2.398 ns   same layout
skew, ``clk_sample``/``fabric``  0.318/0.296 ns      0.411/0.271 ns      same layout
DAC registers from the mean      0.024 ns            0.035 ns            same layout
stage spread                     1.237 ns            1.384 ns            1.384 ns
buffered inputs, setup/hold      +1.588/+0.081 ns    +1.741/+0.055 ns    +0.874/+0.055 ns
synthesized cells                60,039              60,074              same
cell area                        1,050,900 um2       1,052,733 um2       same
utilization                      58.05%              58.12%              same
IR drop, VDD                     0.08%               0.084%              0.094%
================================ =================== =================== ===================

The worst setup path at 7.8125 ns is symbol bank 3's read into its capture registers,
as in release 2.1, now at +0.457 ns. The SRAM lead script took one delay cell each
from banks 1 and 3 on the routed tree::

    macro_lead: clk_sample free registers 3523, mean 2.107 ns, SRAM target 1.907 ns
    macro_lead: u_sym_buffer/gen_bank[3].u_bank/u_macro/A_CLK arrival 2.051 ns, target 1.907 ns, 1 of 6 delay cells removed, about 1.92 ns after, late
    detail_route_post: 2 SRAM clock delay cells removed

The restart decision keeps its one cycle with +2.143 ns at 7.8125 ns and +3.011 ns at
8.68 ns (``u_shaper/restart_copy_q[10]``, from ``u_slot_timer/tref_load_q``). The
SRAM pin gates' enables, about ten gate levels from registers, keep +1.861 ns at
7.8125 ns (bank 0), and the branch filters' gate enables, straight from
``branch_load_q``, +4.229 ns.

Power
-----

``make power-breakdown`` on this run's sign-off folders:

=================== ============= ============= ============= =============
kind (mW)           r23, 115.2    r29, 115.2    r23, 128      r29, 128
=================== ============= ============= ============= =============
clock network       18.850        11.939        20.890        13.222
register clock pins 21.962        15.489        24.347        17.154
register data       8.664         8.699         9.624         9.663
combinational       12.965        12.857        14.400        14.280
SRAM                0.129         0.092         0.144         0.102
leakage             0.015         0.015         0.015         0.015
total               62.585        49.091        69.419        54.436
=================== ============= ============= ============= =============

By unit at 115.2 MHz the branch filters fell from 8.020 to 2.668 mW, the symbol
buffer from 2.037 to 1.336 mW, the descriptor queue from 0.977 to 0.630 mW and the
clock tree from 18.851 to 11.949 mW. The tree's 557 sg13g2_buf_4 leaves draw 5.14 mW,
where release 2.1's 888 sg13g2_buf_8 leaves drew 11.27 mW, and there is no load cell
(0.98 mW in release 2.1). The SRAM macros fell from 0.129 to 0.092 mW, so with the
enable, write and read registers on the free clock no macro is enabled longer than
before.

Not run and open
----------------

- This run did not rebuild synthesis, floorplan and placement; they are run r28's,
  made by a clean ``make signoff`` of commit 1ba9367, whose RTL, floorplan and
  placement scripts equal the release's. No clean ``make signoff RELEASE=1`` of the
  release commit was run from an empty build folder. The flow repeated its layout
  byte for byte at fixed inputs and threads in runs r21 to r23, which is what the
  release's rebuild from committed files rests on.
- The release bars skip the kit's extra DRC rules, as in release 2.1. A separate
  ``signoff run signoff/btx128.toml --only drc`` without the release bars on this
  GDS ran all 862 rules and passed (``ran 862 KLayout rules``, 1,498 s).
- The record holds run r28's figures; r29's lie within its 2%.
