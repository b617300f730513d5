Run r22: release 2.0
====================

Run r22 was a clean ``make signoff RELEASE=1`` of commit 793d5c8 from an empty build
folder at 8 threads, 106 minutes in all. It repeated run r21's flow after the
record was renewed from r21, and its layout is r21's: the final DEF is byte-identical.

Sign-off
--------

==================== ======================================== ==========================
configuration        verdict                                  checks
==================== ======================================== ==========================
``btx``, 115.2 MHz   SIGNOFF PASS, release bars               30 passed, lock included
``btx128``, 128 MHz  SIGNOFF OPEN, mutants (``tb/pending``)   29 passed, mutants open  
==================== ======================================== ==========================

Every project check passed: the seed zero proof, input paths and pin buffers, scan
shift through the eight chains, four-state, no TopMetal2, utilization (58.05%),
restart fanout (21 of 24), the unit picture, the hand-off views and their check, and,
for each grade, the path excerpts, the clock report and the stage balance.

The bad-input tests of the checks that changed for this release (input paths,
hand-off views, ECO comparison) and of the clock report, restart fanout, utilization,
stage balance, no TopMetal2 and trunk clones each passed on run r21's build, whose
layout this run repeats; the seed zero proof's test runs in CI.

Worst paths
-----------

The worst path of each group, setup at the slow corner and hold at the fast corner,
from ``make path-excerpts`` (``build/checks/btx/path_excerpts.txt`` and
``build/checks/btx128/path_excerpts.txt``). The 115.2 MHz grade::

    mode  check group        slack (ns)  startpoint -> endpoint
    func  setup clk_sample       +1.047  u_sym_buffer/gen_bank[3].u_bank/u_macro -> u_sym_buffer/gen_bank[3].bank_capture_q[23]$_DFF_P_
    func  setup clk_fabric       +5.858  ahb_hwdata[3] -> u_desc_cdc/level[6]$_DFF_PN0_
    func  setup asynchronous     +4.063  u_rst_sample_sync/u_sync/q$_DFF_PN0_ -> u_burst_ctrl/samples_left_q[3]$_DFF_PN0_
    func  setup path delay       +5.895  u_rst_fabric_sync/u_sync/q$_DFF_PN0_ -> u_desc_cdc/u_fabric_reset_sync/sync_stage_q[0]$_DFF_PN0_
    func  hold  clk_sample       +0.060  u_desc_queue/u_desc_sram/din_q[35]$_DFF_P_ -> u_desc_queue/u_desc_sram/u_macro
    func  hold  clk_fabric       +0.097  u_ahb_regs/event_count_q[9]$_DFF_PN0_ -> u_desc_cdc/snapshot[19]$_DFF_PN0_
    func  hold  asynchronous     +0.418  u_rst_sample_sync/u_sync/q$_DFF_PN0_ -> u_burst_ctrl/symbols_left_q[6]$_DFFE_PN0P_
    shift setup clk_sample      +22.018  scan_in[3] -> u_nco/frequency_q[15]$_SDFF_PP0_
    shift setup clk_fabric      +22.063  u_ahb_regs/data_index_q[0]$_DFFE_PN0P_ -> scan_out[7]
    shift setup path delay      +17.571  rst_sample_n -> u_burst_ctrl/samples_left_q[3]$_DFF_PN0_
    shift hold  clk_sample       +0.065  u_desc_queue/u_desc_sram/din_q[40]$_DFF_P_ -> u_desc_queue/shadow_ramp_step[7]$_SDFFE_PP0P_
    shift hold  clk_fabric       +0.097  u_ahb_regs/event_count_q[9]$_DFF_PN0_ -> u_desc_cdc/snapshot[19]$_DFF_PN0_

The 128 MHz grade::

    mode  check group        slack (ns)  startpoint -> endpoint
    func  setup clk_sample       +0.179  u_sym_buffer/gen_bank[3].u_bank/u_macro -> u_sym_buffer/gen_bank[3].bank_capture_q[23]$_DFF_P_
    func  setup clk_fabric       +5.858  ahb_hwdata[3] -> u_desc_cdc/level[6]$_DFF_PN0_
    func  setup asynchronous     +3.195  u_rst_sample_sync/u_sync/q$_DFF_PN0_ -> u_burst_ctrl/samples_left_q[3]$_DFF_PN0_
    func  setup path delay       +5.028  u_rst_fabric_sync/u_sync/q$_DFF_PN0_ -> u_desc_cdc/u_fabric_reset_sync/sync_stage_q[0]$_DFF_PN0_
    func  hold  clk_sample       +0.060  u_desc_queue/u_desc_sram/din_q[35]$_DFF_P_ -> u_desc_queue/u_desc_sram/u_macro
    func  hold  clk_fabric       +0.097  u_ahb_regs/event_count_q[9]$_DFF_PN0_ -> u_desc_cdc/snapshot[19]$_DFF_PN0_
    func  hold  asynchronous     +0.418  u_rst_sample_sync/u_sync/q$_DFF_PN0_ -> u_burst_ctrl/symbols_left_q[6]$_DFFE_PN0P_
    shift setup clk_sample      +22.018  scan_in[3] -> u_nco/frequency_q[15]$_SDFF_PP0_
    shift setup clk_fabric      +22.063  u_ahb_regs/data_index_q[0]$_DFFE_PN0P_ -> scan_out[7]
    shift setup path delay      +17.571  rst_sample_n -> u_burst_ctrl/samples_left_q[3]$_DFF_PN0_
    shift hold  clk_sample       +0.065  u_desc_queue/u_desc_sram/din_q[40]$_DFF_P_ -> u_desc_queue/shadow_ramp_step[7]$_SDFFE_PP0P_
    shift hold  clk_fabric       +0.097  u_ahb_regs/event_count_q[9]$_DFF_PN0_ -> u_desc_cdc/snapshot[19]$_DFF_PN0_

Only the functional mode's ``clk_sample`` setup and the asynchronous and path-delay
groups depend on the grade. The worst setup path of both grades is symbol bank 3's
read into its capture registers. Its SRAM clock pin arrives behind seven
``sg13g2_buf_2`` at 2.495 ns, 0.13 ns after the registers' mean, although the balancing
step aimed it 0.2 ns before the mean on placement estimates::

     2   19.1020    0.0760    0.1571    2.4929 ^ u_sym_buffer/gen_bank[3].u_bank/clkdelay_cell17541/X (sg13g2_buf_2)
                    0.1014    0.0016    2.4946 ^ u_sym_buffer/gen_bank[3].u_bank/u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
     2   11.1054    0.0826    6.7688    9.2633 ^ u_sym_buffer/gen_bank[3].u_bank/u_macro/A_DOUT[23] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                    0.0504    0.0009    9.9531 ^ u_sym_buffer/gen_bank[3].bank_capture_q[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                        0.1795   slack (MET)

Ports at 7.8125 ns
------------------

The design review's case G1 asked for the DAC and ``sym_ready`` paths of the 128 MHz
grade. The DAC port counts from the ``clk_sample`` pin and ``sym_ready`` from the
registers' mean arrival::

    Startpoint: u_mixer/dac_txen$_DFF_PN0_
    Endpoint: dac_txen (output port clocked by clk_sample)
                       0.048    0.002    2.346 ^ u_mixer/dac_txen$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    0.016    0.129    0.388    2.734 ^ u_mixer/dac_txen$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                       0.058    0.000    2.913 ^ dac_txen (out)
                               -3.500    4.053   output external delay
                                         1.140   slack (MET)

    Startpoint: u_sym_buffer/sym_ready$_DFF_PN0_
    Endpoint: sym_ready (output port clocked by clk_sample)
                       0.043    0.002    2.325 ^ u_sym_buffer/sym_ready$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
         3    0.075    0.262    0.552    2.876 ^ u_sym_buffer/sym_ready$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
                       0.097    0.001    3.129 ^ sym_ready (out)
                               -4.300    5.615   output external delay
                                         2.486   slack (MET)

The mapper inputs keep +0.72 ns into ``sym_ready``'s register, the time reference
+3.11 ns, and the restart decision reaches its farthest copy with +1.90 ns on run r20's
layout. The slot timer stays in the east beside the descriptor queue (Specification,
Placement).

Release 1.1 against 2.0
-----------------------

=================================== ===================== ===================== =====================
figure                              1.1 at 115.2 (r17)    2.0 at 115.2 (r22)    2.0 at 128 (r22)
=================================== ===================== ===================== =====================
WNS, setup, slow corner             +0.632 ns             +1.047 ns             +0.180 ns
hold, fast corner                   +0.054 ns             +0.060 ns             +0.060 ns
clk_sample insertion, slow          2.142 to 2.642 ns     2.176 to 2.495 ns     same
skew, clk_sample and clk_fabric     0.500 and 0.315 ns    0.318 and 0.296 ns    same
stage spread                        1.291 ns              1.237 ns              same
cell area                           1,051,075 um2         1,050,900 um2         same
utilization                         58.06%                58.05%                same
power, workload, typical corner     62.6 mW               62.6 mW               69.4 mW
heaviest signal input, slow / fast  19.1 fF (clk_sample)  8.2 / 7.7 fF          same
clock pins, slow / fast             counted as signals    19.1 / 20.9 fF        same
=================================== ===================== ===================== =====================

In 1.1 ``clk_sample`` was the heaviest input at 19.1 fF and the signal inputs reached
0.0166 pF (``sym_data``); in 2.0 every signal input drives a pin buffer and the
heaviest, ``sym_data[9]``, is 8.2 fF.

.. image:: img/r22_final.png
   :width: 560

The routed block with Metal5 (run r22).

.. image:: img/r22_units.png
   :width: 560

Placed cells by unit (run r22).

Sign-off's notes that bear on the result: the kit's extra DRC rules are not run for
the released grade (over 10,000 cells); the 128 MHz grade's run, made without the
release bars, ran them and passed. The SRAMs are black boxes in DRC and LVS.
