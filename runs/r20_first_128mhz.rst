Run r20: the first layout closed at 7.8125 ns
=============================================

Run r20 was a clean ``make signoff RELEASE=1`` of commit bf8fd5b from an empty build
folder at 8 threads, 83 minutes in all. The flow closed at 7.8125 ns with the seed
zero flag, the SRAM clock lead and the pin buffers placed before global placement. Run
r19 took an earlier commit through the same flow at 6 threads and met the same 3,353
violations at the router's first iteration; it was used only to read placement.

Sign-off
--------

Both grades' timing, electrical, clocks, routing, DRC and LVS checks passed. Four
checks failed:

* ``grid`` and ``ir``: 274 supply pins of 129 pin buffers and 8 scan input buffers were
  on no net. ``global_connect`` leaves dont_touch cells alone, so the flow now connects
  those buffers' supplies as it makes them (commit 0d6a8fc).
* ``record``: ``runs/signoff.csv`` held release 1.1's figures for ``btx`` and none for
  ``btx128``. The record was renewed from this run at both grades, on a copy of the
  routed design with those supplies connected (commit 2664877).
* ``mutants`` under ``btx128`` only: 13 of 20 control mutants caught, against 14.
  Mutants 96 and 107 are caught at 8.68 ns by the ``bus`` and ``sample_reset`` runs and
  survive at 7.8125 ns, where the bench's bus accesses and resets land on other sample
  cycles. Runs of all eleven tests at seeds 1 to 6, and ``bus`` and ``sample_reset`` on
  case data from four other generator seeds, caught neither. The testbench is locked,
  so the row stands in ``tb/pending`` and the 128 MHz grade is not signed off.

===================== =============== ===============
figure                ``btx``         ``btx128``
===================== =============== ===============
period                8.68 ns         7.8125 ns
setup, slow corner    +1.244 ns       +0.376 ns
hold, fast corner     +0.055 ns       +0.055 ns
power, workload       62.07 mW        68.84 mW
===================== =============== ===============

The worst setup path at both grades is the 512x32 read into its capture registers. The
SRAM clock pin arrives at 2.18 ns behind six ``sg13g2_buf_2`` of the balancing step,
and its capture register at 2.02 ns::

     2   14.3368    0.0616    0.1358    2.1811 ^ u_sym_buffer/gen_bank[0].u_bank/clkdelay_cell17448/X (sg13g2_buf_2)
     2   13.6497    0.0821    6.7653    8.9468 ^ u_sym_buffer/gen_bank[0].u_bank/u_macro/A_DOUT[23] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                        8.9475   data arrival time
                    0.0475    0.0007    9.8358 ^ u_sym_buffer/gen_bank[0].bank_capture_q[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                        9.3238   data required time
                                        0.3763   slack (MET)

The balancing step aimed the SRAM pins 0.2 ns before the free registers' mean on
placement estimates (1.938 ns against 2.138 ns). On routed wires the chains came out
slower and the mean later, so the pins sit only about 0.02 ns before the mean of
2.202 ns. The read still keeps +0.376 ns at 128 MHz, against +0.04 ns on 1.1's layout.
The seed step is gone from the worst paths. The restart decision reaches its
farthest copy (``u_nco/restart_copy_q[1]``) with +1.90 ns at 7.8125 ns, and the slot
timer sits in the east beside the descriptor queue, as in 1.1.

Project checks
--------------

====================== ======= =================================================================
check                  result  figure
====================== ======= =================================================================
clock report           pass    clk_sample 2.023 to 2.315 ns, skew 0.292 ns; clk_fabric 0.300 ns;
                               DAC registers within 0.014 ns of the mean
stage balance          fail    spread 1.513 ns, horner_stage4 +2.136 ns to horner_stage2 +3.649 ns
input paths            fail    ``scan_in[4]``'s buffer 31.7 um from its pin
hand-off views         pass    heaviest signal input ``sym_data[7]`` 8.0 fF slow, 7.5 fF fast;
                               ``clk_sample`` 19.1 fF slow, 20.9 fF fast
restart fanout         pass    21 of 24
utilization            pass    57.92% of the core
scan shift, four-state pass
====================== ======= =================================================================

The stage pass after the tree (``BTX_STAGE_MARGIN``) ran at 1.63 ns, the 2.5 ns of
release 1.1 less the 0.8675 ns that the period loses. It resized 400 cells and left
207 of 438 endpoints under the margin, most of them the SRAM reads, which have no
logic to size. The stages spread over 1.513 ns, because ``horner_stage2`` came out
faster than in 1.1 (+3.649 against at most +3.366 ns), while the weakest stage stayed
where it was (+2.136 against +2.075 ns). The margin is now 2.0 ns. The scan input
buffers, placed after global placement by the chain stitching, were legalized up to
31.7 um from their pins; they are now placed with the other pin buffers before global
placement.

.. image:: img/r20_units.png
   :width: 560
