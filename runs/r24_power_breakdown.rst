Run r24: power breakdown of release 2.1
=======================================

Run r24 ran no flow. It read the two sign-off folders of run r23, the 115.2 MHz grade's power at
8.68 ns and the 128 MHz grade's at 7.8125 ns on one layout, with the new ``make power-breakdown``::

    make power-breakdown GRADE=btx POWER_SIGNOFF=build/rc5/signoff/btx
    make power-breakdown GRADE=btx128 POWER_SIGNOFF=build/rc5/signoff/btx128

``scripts/power_breakdown.tcl`` runs in OpenROAD at 2 threads and loads what sign-off's own power
session loaded: the typical Liberty, the two macro views that sign-off wrote with their clocked
arcs made combinational, the routed database, the typical SPEF, the port loads and the workload's
activity. Every instance gets sign-off's power to within 3.3e-12 W of ``power/instances.tsv``.
``scripts/power_breakdown.py`` then sorts the power and writes the tables below to
``build/checks/power_breakdown/<grade>/breakdown.txt``. The target fails when a file or figure is
missing, and when the session, the kinds, the units or any of sign-off's four groups miss
sign-off's figures by more than 0.01 mW. Each grade takes about 90 s.

Sign-off's own lines in run r23, from the 115.2 MHz grade's ``report.json`` (the 128 MHz grade's
differ only in their values), ``power.log`` and ``clocks.log``::

    "text": "100 % (at least 95), of 221562 pins"
    "text": "62.59 mW on the run test=workload, mode func, corner typ_1p20V_25C"
    "activity comes from a run without cell delays, so glitch power is left out"
    "power_mw": 62.58521320799543,
    "clock_power_mw": 18.851343555981988,
    "sequential_power_mw": 30.6311935406538,
    "combinational_power_mw": 12.972321047000289,
    "macro_power_mw": 0.13035506435699062,
    PINS 221562
    CLOCK clk_sample 8.679999830008e-9 6389
    CLOCK clk_fabric 1.999999987845058e-8 577

Power by kind
-------------

The registers' clock-pin power comes from a second computation in the same session, in which
every register pin but the clock keeps its duty and stops toggling. Each clock pin then keeps its
slew, its own rate behind a gate and the state-dependent energies weighted by the same duties as
in sign-off's run, so clock pins and data add up to sign-off's sequential figure exactly. Liberty
clock-pin energies times the clock rate would need those slews, weights and gated rates put back
by hand. Register data is the rest of the registers' power, which holds the switching of the nets
that they drive. The clock network holds the switching of the clock pins' capacitance, because
the timer books a net's switching to its driver.

Run r23, typical corner, workload run:

=================== ============= ====== =========== ======
kind                115.2 MHz, mW share  128 MHz, mW share
=================== ============= ====== =========== ======
clock network       18.850        30.1%  20.890      30.1%
register clock pins 21.962        35.1%  24.347      35.1%
register data       8.664         13.8%  9.624       13.9%
combinational       12.965        20.7%  14.400      20.7%
SRAM                0.129         0.2%   0.144       0.2%
leakage             0.015         0.0%   0.015       0.0%
total               62.585        100.0% 69.419      100.0%
=================== ============= ====== =========== ======

Sign-off lists every register, then every cell with a clock on an output pin in the functional
mode, and a later line wins, so a cell is in the clock group when a clock leaves it. The macros
then go to their own group. In run r23 the clock group holds 2,037 cells and no register: 1,235
sg13g2_buf_8 (tree, leaves, 94 load cells and 2 split buffers), 306 sg13g2_buf_16 (trunks, upper
tree and gated subtrees), 135 sg13g2_buf_2 delay cells, 323 inverter load cells
whose outputs are open, and the 38 clock gates. The session traces the clock network in the
database from both clock ports through buffers, inverters and gates and reaches exactly these
cells, so each of sign-off's groups is a sum of kinds with its own leakage:

============= ================ ============ ============== ============
group         sign-off, 115.2  kinds, 115.2 sign-off, 128  kinds, 128
============= ================ ============ ============== ============
clock         18.851           18.851       20.891         20.891
sequential    30.631           30.631       33.975         33.975
combinational 12.972           12.972       14.407         14.407
macro         0.130            0.130        0.145          0.145
============= ================ ============ ============== ============

The clock pins of the 6,961 registers draw more than the whole clock network.

Power by unit
-------------

Cells go to units by their instance names. The Horner takes every ``horner_stage*`` register
(the Booth digit registers ``horner_stage3_magnitude_q`` and ``horner_stage6_digit_q`` among them),
``mu_delay_q``, and the last stage, which synthesis named ``y_i`` and ``y_q``. The shaper history
takes the rest of ``u_shaper`` outside ``gen_rail*.gen_branch*``. The pin buffers are the input
pin buffers and the output port buffers, and the clock tree is sign-off's clock group. Of the
cells, 13,473 carry no unit in their names (4.708 mW at 115.2 MHz): the shaper's own logic, whose
owner among history, branch filters and Horner is not in its name, and the repair buffers. Each
follows the cells that it drives, traced through further such cells, and the 877 that feed more
than one unit are split by their sinks (0.063 mW).

Run r23 at 115.2 MHz, mW (clock pins and data are the registers'):

================ ============= ========== ===== ====== ===== ======= ====== ======
unit             clock network clock pins data  logic  SRAM  leakage total  share
================ ============= ========== ===== ====== ===== ======= ====== ======
AHB registers    0.000         0.162      0.002 0.008  0.000 0.000   0.172  0.3%
crossing         0.000         0.693      0.014 0.000  0.000 0.000   0.707  1.1%
descriptor queue 0.000         0.936      0.031 0.009  0.001 0.001   0.977  1.6%
symbol buffer    0.000         1.583      0.200 0.126  0.128 0.001   2.037  3.3%
slot timer       0.000         1.164      0.030 0.016  0.000 0.000   1.210  1.9%
burst control    0.000         0.439      0.034 0.016  0.000 0.000   0.490  0.8%
shaper history   0.000         0.322      0.201 0.090  0.000 0.000   0.614  1.0%
branch filters   0.000         6.175      0.719 1.123  0.000 0.003   8.020  12.8%
Horner           0.000         4.610      2.690 4.270  0.000 0.002   11.573 18.5%
ramp and gain    0.000         2.141      0.515 1.180  0.000 0.001   3.837  6.1%
NCO              0.000         2.611      3.115 2.834  0.000 0.001   8.561  13.7%
mixer            0.000         1.127      1.115 3.253  0.000 0.001   5.495  8.8%
pin buffers      0.000         0.000      0.000 0.039  0.000 0.000   0.039  0.1%
clock tree       18.850        0.000      0.000 0.000  0.000 0.001   18.851 30.1%
total            18.850        21.962     8.664 12.965 0.129 0.015   62.585 100.0%
================ ============= ========== ===== ====== ===== ======= ====== ======

Run r23 at 128 MHz, mW:

================ ============= ========== ===== ====== ===== ======= ====== ======
unit             clock network clock pins data  logic  SRAM  leakage total  share
================ ============= ========== ===== ====== ===== ======= ====== ======
AHB registers    0.000         0.162      0.002 0.009  0.000 0.000   0.173  0.2%
crossing         0.000         0.732      0.015 0.000  0.000 0.000   0.748  1.1%
descriptor queue 0.000         1.039      0.034 0.010  0.001 0.001   1.085  1.6%
symbol buffer    0.000         1.758      0.222 0.139  0.142 0.001   2.263  3.3%
slot timer       0.000         1.293      0.033 0.018  0.000 0.000   1.345  1.9%
burst control    0.000         0.488      0.038 0.018  0.000 0.000   0.544  0.8%
shaper history   0.000         0.358      0.223 0.100  0.000 0.000   0.682  1.0%
branch filters   0.000         6.861      0.798 1.248  0.000 0.003   8.910  12.8%
Horner           0.000         5.122      2.988 4.742  0.000 0.002   12.854 18.5%
ramp and gain    0.000         2.379      0.572 1.311  0.000 0.001   4.263  6.1%
NCO              0.000         2.901      3.460 3.149  0.000 0.001   9.512  13.7%
mixer            0.000         1.252      1.238 3.613  0.000 0.001   6.104  8.8%
pin buffers      0.000         0.000      0.000 0.043  0.000 0.000   0.043  0.1%
clock tree       20.890        0.000      0.000 0.000  0.000 0.001   20.891 30.1%
total            20.890        24.347     9.624 14.400 0.144 0.015   69.419 100.0%
================ ============= ========== ===== ====== ===== ======= ====== ======

Clock tree
----------

A leaf is a buffer whose loads are only registers, clock gates, macros and load cells. Load
cells are the tree builder's dummy loads, delay cells are the ``clkdelay_cell*`` chains in front
of the gates and the SRAM clock pins, and split buffers are ``clkbuf_split_*``. Power includes
leakage. Run r23:

========== ======= ===== ======= ====== ======= ======== ======
clk_sample cell    count sinks   range  wire fF mW 115.2 mW 128
========== ======= ===== ======= ====== ======= ======== ======
leaf       buf_8   888   6.5     2 to 8 11816   11.272   12.524
tree       buf_8   217                  7604    4.676    5.196
tree       buf_16  88                   3302    0.747    0.829
load cell  buf_8   87                   0       0.722    0.802
delay cell buf_2   135                  357     0.431    0.479
load cell  inv_4   137                  0       0.153    0.170
trunk      buf_16  5                    204     0.134    0.148
leaf       buf_16  108   5.6     4 to 7 2103    0.090    0.100
clock gate slgcp_1 28                   45      0.062    0.069
load cell  inv_2   78                   0       0.045    0.050
load cell  inv_1   105                  0       0.027    0.030
load cell  inv_8   1                    0       0.002    0.003
split      buf_8   2                    59      0.000    0.000
========== ======= ===== ======= ====== ======= ======== ======

========== ======= ===== ======= ====== ======= ======== ======
clk_fabric cell    count sinks   range  wire fF mW 115.2 mW 128
========== ======= ===== ======= ====== ======= ======== ======
leaf       buf_8   33    7.8     2 to 8 480     0.213    0.213
tree       buf_16  20                   693     0.130    0.130
trunk      buf_16  7                    306     0.082    0.082
leaf       buf_16  78    4.2     4 to 6 1297    0.027    0.028
load cell  buf_8   7                    0       0.025    0.025
clock gate slgcp_1 10                   13      0.008    0.008
tree       buf_8   1                    1       0.005    0.005
load cell  inv_4   1                    0       0.000    0.000
load cell  inv_1   1                    0       0.000    0.000
========== ======= ===== ======= ====== ======= ======== ======

The sinks column is the mean number of registers, gates and macros on a leaf. The 888
sg13g2_buf_8 leaves of ``clk_sample`` draw 60% of the clock network. The 217 sg13g2_buf_8 tree
buffers above them draw 21.5 uW each, the most of any clock cell, because they drive the long
branch wires. The sg13g2_buf_16 leaves sit behind the history, FIFO and staging gates and draw
little.

By level below each clock pin (delay cells, load cells and gates counted apart), run r23:

===== ====================================== ====== ======== ======
level clk_sample                             leaves mW 115.2 mW 128
===== ====================================== ====== ======== ======
1     1 buf_16                               0      0.026    0.029
2     1 buf_16                               0      0.025    0.027
3     1 buf_16                               0      0.027    0.030
4     1 buf_16                               0      0.030    0.033
5     1 buf_16                               0      0.026    0.029
6     1 buf_16, 1 buf_8                      0      0.042    0.047
7     3 buf_16                               0      0.133    0.148
8     2 buf_16, 8 buf_8, 1 delay, 1 load     0      0.273    0.303
9     2 buf_16, 33 delay, 4 load             0      0.150    0.167
10    4 buf_16, 30 delay, 3 gate             0      0.198    0.220
11    7 buf_16, 28 delay, 2 gate             0      0.226    0.251
12    16 buf_16, 23 delay, 5 gate            0      0.297    0.330
13    33 buf_16, 16 buf_8, 10 delay, 13 gate 0      0.458    0.509
14    27 buf_16, 146 buf_8, 5 delay, 5 gate  92     0.897    0.997
15    77 buf_16, 144 buf_8, 5 delay, 16 load 88     3.293    3.659
16    24 buf_16, 792 buf_8, 64 load          816    11.625   12.916
17    323 load                               0      0.636    0.706
===== ====================================== ====== ======== ======

===== =========================== ====== ======== ======
level clk_fabric                  leaves mW 115.2 mW 128
===== =========================== ====== ======== ======
1     1 buf_16                    0      0.012    0.012
2     1 buf_16                    0      0.011    0.011
3     1 buf_16                    0      0.012    0.012
4     1 buf_16                    0      0.012    0.012
5     1 buf_16                    0      0.012    0.012
6     1 buf_16                    0      0.012    0.012
7     1 buf_16                    0      0.011    0.011
8     1 buf_16, 1 buf_8           0      0.016    0.016
9     3 buf_16                    2      0.049    0.049
10    8 buf_16, 10 gate           0      0.104    0.104
11    10 buf_16, 33 buf_8, 7 load 33     0.238    0.238
12    76 buf_16, 2 load           76     0.001    0.002
===== =========================== ====== ======== ======

Each leaf's own power split evenly over its sinks, by the unit of the sinks (a gate counts for
the unit whose registers it clocks), run r23:

================= ================ ============== ================ ==============
unit of the sinks clk_sample 115.2 clk_sample 128 clk_fabric 115.2 clk_fabric 128
================= ================ ============== ================ ==============
branch filters    3.374            3.749
Horner            2.317            2.575
NCO               1.554            1.726
ramp and gain     1.085            1.206
symbol buffer     0.881            0.979
mixer             0.595            0.661
slot timer        0.505            0.561
descriptor queue  0.458            0.508
shaper history    0.220            0.245
burst control     0.209            0.232
crossing          0.163            0.181          0.149            0.149
AHB registers                                     0.091            0.091
================= ================ ============== ================ ==============

Clock gates and workload
------------------------

Each gate's enable duty is the static probability of its GATE pin in run r23's activity file,
and the fraction of clock edges that pass is the GCLK toggle rate over the CLK toggle rate. The
two agree to 1e-5 in every gate. Toggles are per cycle of the gate's own clock.

====================================== ===== ========== ======== ===============
gates                                  count duty 115.2 duty 128 toggles 115.2
====================================== ===== ========== ======== ===============
u_shaper/gen_history[n].u_history_gate 6     0.12077    0.12071  0.2415
u_sym_buffer/u_head_gate               1     0.11800    0.11795  0.2360
u_sym_buffer/gen_fifo[n].u_gate        4     0.02950    0.02949  0.0590
u_desc_queue/u_work_gate               1     0.01664    0.01664  0.0008
u_desc_cdc/u_snapshot_gate             1     0.00199    0.00229  0.0037
u_desc_cdc/u_tag_gate                  1     0.00103    0.00114  0.0018
u_ahb_regs/gen_stage[n].u_gate         8     0.00091    0.00101  0.0018
u_desc_cdc/u_snapshot_held_gate        1     0.00080    0.00083  0.0016
u_desc_queue/u_seed_gate               1     0.00077    0.00077  0.0008
other restart and descriptor gates     14    0.00039    0.00039  0.0008
====================================== ===== ========== ======== ===============

The other gates are the four ``u_armed_gate_*`` of burst control, ``u_tag_held_gate``, the four
``gen_word_gate`` of the descriptor queue, ``u_doppler_gate``, the three gain and step gates of
ramp and gain and ``u_rate_gate``.

The workload run (``test_workload``) sends the 64 descriptors of
``tests/cases/workload_desc.hex`` in order, with no gap between bursts except that one push in
four, at random, leaves up to 40 sample periods. The bursts are 1,200 to 4,000 samples long. Their
rates rotate through Fs/4, Fs/8, Fs/16 and Fs/64, and every third burst takes a random rate in
between (the specification's symbol-rate word, 2**26 to 2**30). By the descriptors:

===== ====== ======= ========== =======
rate  bursts samples of samples symbols
===== ====== ======= ========== =======
Fs/4  10     25124   15.4%      6226
Fs/8  11     32838   20.1%      4047
Fs/16 11     29254   17.9%      1772
Fs/64 10     25236   15.5%      344
other 22     50802   31.1%      7123
===== ====== ======= ========== =======

That is 0.1195 symbols per burst sample. The symbol strobe (``u_shaper/sym_strobe``) is high in
12.067% of run r23's 165,358 cycles at 115.2 MHz and 12.064% of its 165,428 cycles at 128 MHz,
because the phase accumulator keeps running between bursts. The history gates pass 12.08%.

The fraction of cycles with no burst sample in the datapath comes from the sample-valid chain:
``u_burst_ctrl`` ``burst_active`` (the restart loads it), ``u_ramp_gain`` ``valid_q[1]`` to
``valid_q[14]``, ``u_mixer`` ``mixer_stage1_valid_q`` and ``mixer_stage2_valid_q``, and
``dac_txen``. Each position is the one before it delayed by one cycle in the RTL, so a cycle holds
a sample somewhere exactly when one of the 18 positions is high. Every position is high in
98.7279% of the cycles at 115.2 MHz and 98.6859% at 128 MHz, which bounds the busy fraction from
below. The union of the positions exceeds the first one by at most 17 cycles for each rise of the
first, and its 34.0 toggles (30.0 at 128 MHz) allow at most 18 rises (16). The idle fraction
therefore lies between 1.087% and 1.272% at 115.2 MHz and between 1.150% and 1.314% at 128 MHz.

Estimates
---------

The changes a to d are those of the plan (Burst transmit engine: architecture plan, section Power
recovery (release 3.0)), estimated before any is built. Every estimate keeps run r23's wires,
placement and activity, and is the generator's figure:

=========================================================== ============== ==============
change                                                      115.2 MHz, mW  128 MHz, mW
=========================================================== ============== ==============
a, branch-filter gating                                     7.728          8.588
b, idle datapath gating                                     0.173 to 0.203 0.203 to 0.233
c, SRAM address and data registers                          1.095          1.217
d, 921 leaves sg13g2_buf_8 to sg13g2_buf_4, Liberty         4.023          4.462
d, 921 leaves sg13g2_buf_8 to sg13g2_buf_2, Liberty         5.714          6.338
d, 921 leaves to sg13g2_buf_4, timer on the same wires      4.168          4.623
d, 921 leaves to sg13g2_buf_2, timer on the same wires      6.129          6.798
d, 1,107 buf_8 and buf_16 leaves to buf_4, timer            4.240          4.701
d, trunk rule to default width                              -0.049         -0.053
e, 1,093 registers that change in under 1% of their cycles  4.378 at most  4.809 at most
e, clock load cells and delay cells                         1.406 at most  1.560 at most
a to d together, buf_4 leaves, lower idle bound             12.187         13.544
=========================================================== ============== ==============

a. Saving = (1 - d) x (Pclk + Pleaf) - n x Pgate - n x C x V**2 x f. The duty d is the fraction
of clock edges that the six history gates pass (0.1208), because each stage's enable is the
history gate's enable delayed. Pclk is the clock-pin power of the 1,578 branch-filter registers
(6.175 mW), Pleaf the power of the 190 leaves that drive only them (2.729 mW), n = 24 for 8
filters of 3 stages, Pgate the mean power of a history gate (3.36 uW, the same cell and enable
duty), and C the 4.98 fF clock pin that each new gate adds to the free tree. At 115.2 MHz that is
0.8792 x 8.904 - 0.081 - 0.020 = 7.728 mW. The clock network's own part is 2.40 mW, and the
registers' clock pins give the rest. The plan counts about 2,060 branch-filter flops and 4 to
6 mW of clock network. Counted by sinks, all leaves give the branch filters 3.374 mW, which a
tree rebuilt with a subtree behind each gate would also gate.

b. Saving = idle fraction x (Pclk + Pleaf) of the Horner, ramp and gain, NCO and mixer, with the
DAC output registers left out: (1.087% to 1.272%) x (10.379 + 5.551) mW at 115.2 MHz. The
workload keeps a burst in the datapath in nearly every cycle, so this change saves little on it.

c. Saving = sum over the five SRAMs of (1 - duty of A_MEN) x (Pclk of its ``addr_q`` and ``din_q``
+ leaves that drive only them) - Pgate. At 115.2 MHz the descriptor SRAM gives
(1 - 0.0031) x (0.350 + 0.096) and each symbol bank (1 - 0.0590) x (0.164 + 0 to 0.027) mW.
The 236 registers' data power (0.044 mW) can fall too and is not counted. The plan puts this
change at 0.7 mW at most.

d. The Liberty estimate is the sum over the 921 sg13g2_buf_8 leaves of
(E8 - E) x rate / 2 + (C8 - C) x V**2 x rate / 2, where E is the sum of the rise and fall
internal energies of the typical Liberty at the leaf's own input slews and total load, and C the
input capacitance (8.57 fF for sg13g2_buf_8). The second term is the switching of the net that
drives the leaf. The same tables give the buf_8 leaves as built 6.798 mW of internal power, as
the timer does. The timer rows come from the same session, with the leaves replaced on the same
wires and the registers held, so they also count the sinks' clock-pin energy at the slower slews
and the leakage. The mean leaf output slew at the typical corner rises from 30 ps to 46 ps with
sg13g2_buf_4 (worst 111 ps) and to 71 ps with sg13g2_buf_2 (worst 211 ps). The 186 sg13g2_buf_16
leaves, 184 of them behind gates, add only 0.07 mW.

The trunk rule covers 28 nets, 26 of them driven by a cell, with 10,437 um of wire. Their
extracted wire capacitance is 1,223 fF, and the per-layer values of ``flow/set_rc.tcl`` give
1,602 fF for the same routes at default width, so no saving is seen. Those values are fitted to
signal nets among neighbours (run r11c), so the comparison is rough, but the trunk wires switch
only 0.156 mW in all, which bounds any saving from the rule.

e. Two items that the plan does not name are larger than the SRAM registers' saving:

- 1,093 registers on a free clock, outside the branch filters and the SRAM pin registers, change
  in fewer than 1% of their cycles and draw 4.378 mW of clock-pin power. Gating them with their
  own load enables saves at most that. The largest groups at 115.2 MHz are the descriptor
  queue's ``read_capture_q`` (64, 0.311 mW), the ramp rows ``ramp_stage10_row_q`` (73,
  0.282 mW), the slot timer's three 48-bit time-reference registers ``tref_ahead_q``,
  ``tref_port_time_q`` and ``tref_time_q`` (0.239 mW each, no bit toggling more than twice),
  ``u_ramp_gain`` ``index_q`` (45, 0.217 mW) and the slot timer's ``time_ahead_q`` and
  ``time_count`` (41 each, 0.188 mW each).
- The tree's 417 load cells (0.975 mW) and 135 delay cells (0.431 mW) draw 1.406 mW, which a
  tree balanced without them would save, less whatever replaces them.

Together, a, the lower bound of b, c and the Liberty estimate of d with sg13g2_buf_4 leaves save
12.187 mW at 115.2 MHz (19.5%, to 50.40 mW) and 13.544 mW at 128 MHz (19.5%, to 55.87 mW),
against the plan's 53.2 mW and 59.0 mW. The 190 leaves that drive only branch filters count in
both a and d, so 0.8792 times their share of d (0.833 mW and 0.926 mW at the two grades) is
taken out. The smaller
overlaps of b and c with d are left in and come to under 0.1 mW.

Not run and open
----------------

- No RTL, tree or layout change was built or timed. The estimates assume run r23's wires,
  placement and activity, and a tree rebuilt around new gates changes all three.
- The smaller leaves' slews, insertion delay, skew and hold were not computed at the slow or fast
  corner. The slews above are typical.
- The enable logic and the enable registers of a, b and c, and the upper tree that stays on the
  free clock above each new gate, are not counted.
- The activity comes from a simulation without cell delays, so glitch power is left out, and the
  SRAM power is the kit's typical Liberty as sign-off read it.
- The clock-pin split rests on the timer's weighting of the state-dependent clock energies by the
  duties of the other pins taken as independent.
- A cell that drives several units, and a leaf's power, are split by sink count, not by
  capacitance.
- The target's failure paths ran once each on altered copies (a report without
  ``clock_power_mw``, a ``power_mw`` 0.02 mW high, a folder without a database) and failed. No
  test target keeps them.
