Run r17: release 1.1, input buffers by ECO
===========================================

Run r17 is ``make signoff RELEASE=1`` from a clean checkout of commit d76e91b, at 8
threads, from an empty build folder. It built release 1.0's layout (the base variant),
applied the input buffer ECO to the routed database (the eco variant), and signed off
the ECO database with the release bars. The whole run took 87 minutes, of which the ECO
stage took 5, its routing 76 seconds::

    eco_inputs: 57 inputs over 0.020 pF
    eco_inputs: 301 fill cells removed around the buffers
    eco_inputs: 57 new cells, farthest buffer 28.6 um from its pin
    eco_inputs: 114 nets routed again
    eco_route: 70387 nets held, 114 to route
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    eco_route: 114 nets routed and written to 6_1_fill.odb

    signoff run signoff/btx.toml --release -j 8
    PASS  frozen       7 of 7 items passed, 400 s
    PASS  drc          3 of 3 items passed, 687 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS btx: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock is not applicable in that checkout, which has no locked copy beside it;
``signoff lock`` passed in the project's home. The ECO, its routing and its sign-off
figures equal those of the trial on run r16's database (r17t).

.. image:: img/r17_west_before.png
   :width: 340

.. image:: img/r17_west_after.png
   :width: 340

The west edge between 700 and 780 um, before the ECO (base variant) and after it, with
Metal2 to Metal5. Before, each ``tref_time`` pin fed its Metal5 wire straight into the
block. After, a short Metal3 stub joins each pin to its buffer in the first row of the
core, and the buffer drives the old Metal5 track.

Project checks
--------------

Every project check that ``make signoff`` runs passed on the ECO database:

============================ =========================================================
check                        result
============================ =========================================================
ECO comparison               71,736 cells kept in place, 57 new, 114 nets changed, 57
                             rewired, 1,655 clock nets unchanged
input paths                  57 buffered inputs, worst setup +3.783 ns, worst hold
                             +0.146 ns
scan shift, four-state       pass, pass
no TopMetal2                 0 shapes
restart fanout               21 sinks at most, limit 24
clock report                 ``clk_sample`` 2.142 to 2.642 ns, skew 0.500 and 0.315 ns
                             at the slow corner, DAC registers within 0.029 ns
stage balance                2.075 to 3.366 ns, spread 1.291 ns, none over
hand-off views               pass, heaviest input ``clk_sample`` 0.0191 pF
============================ =========================================================

On r17's build, ``make test-eco-compare``, ``make test-input-paths`` and
``make test-check-handoff`` each passed: the ECO comparison failed on a moved flop and on
a rerouted clock net, the input paths on a database without pin buffers, on that
database's SPEF and on a late time reference, and the view check on a bad LEF, Liberty
and SDC and on an input of 0.5 pF.

Sign-off's frozen check, which compares the ECO database with the routed database of
the base variant, counted 57 cells added, none moved, resized or removed, and 114 nets
rerouted. Utilization reads 58.06% after the ECO.

Pin loads
---------

The slow Liberty view's input capacitance, before (release 1.0, run r16) and after:

======================== ====== ===================== =====================
input                    pins   r16 (pF)              r17 (pF)
======================== ====== ===================== =====================
``tref_time``            48     0.1595 to 0.3549      0.0049 to 0.0056
``test_mode``            1      0.1465                0.0050
``scan_en``              1      0.1098                0.0050
``ahb_hwdata``           32     0.0037 to 0.0449      0.0037 to 0.0093
``rst_fabric_n``         1      0.0391                0.0056
``rst_sample_n``         1      0.0388                0.0050
``tref_load``            1      0.0315                0.0051
``clk_sample``           1      0.0191                0.0191
``clk_fabric``           1      0.0188                0.0188
======================== ====== ===================== =====================

Every other input was and stays at most 0.0166 pF, the heaviest a ``sym_data`` pin. The
clock pins are not buffered, so their load is unchanged, 0.9 fF under the bar. The fast
view gives them 0.0209 and 0.0206 pF, over 20 fF, which the bar does not read.

Worst paths
-----------

``make path-excerpts`` read the worst path of each group from sign-off's reports, setup
at the slow corner and hold at the fast corner:

===== ===== ============ ======== ======================================================
mode  check group        slack    startpoint to endpoint
===== ===== ============ ======== ======================================================
func  setup clk_sample   +0.632   ``u_desc_queue/shadow_seed[1]`` to ``work_hi_q[25]``
func  setup clk_fabric   +5.340   ``ahb_hwdata[3]`` to ``u_desc_cdc/level[5]``
func  setup asynchronous +4.334   ``u_rst_sample_sync/u_sync/q`` to
                                  ``u_desc_queue/read_word_q[0]``
func  setup path delay   +5.491   ``u_rst_fabric_sync/u_sync/q`` to
                                  ``u_desc_cdc/u_fabric_reset_sync/sync_stage_q[0]``
func  hold  clk_sample   +0.054   ``u_desc_queue/word0_q[55]`` to ``word1_q[53]``
func  hold  clk_fabric   +0.078   ``u_ahb_regs/data_index_q[0]`` to
                                  ``gen_stage[3].word_q[18]``
func  hold  asynchronous +0.433   ``u_rst_sample_sync/u_sync/q`` to
                                  ``u_burst_ctrl/discard_sum_q[2]``
shift setup clk_sample   +21.881  ``scan_in[6]`` to ``u_desc_queue/read_capture_q[46]``
shift setup clk_fabric   +21.998  ``u_ahb_regs/gen_stage[7].word_q[30]`` to
                                  ``scan_out[7]``
shift setup path delay   +17.577  ``rst_sample_n`` to ``u_desc_queue/push_word_q[1]``
shift hold  clk_sample   +0.054   as in the functional mode
shift hold  clk_fabric   +0.078   as in the functional mode
===== ===== ============ ======== ======================================================

The report lines of each path, from ``build/checks/path_excerpts.txt``::

    func mode, setup at slow_1p08V_125C, group clk_sample
      Startpoint: u_desc_queue/shadow_seed[1]$_DFF_P_
      Endpoint: u_desc_queue/work_hi_q[25]$_SDFFE_PP0P_
      0.6325 slack (MET)
    func mode, setup at slow_1p08V_125C, group clk_fabric
      Startpoint: ahb_hwdata[3] (input port clocked by clk_fabric)
      Endpoint: u_desc_cdc/level[5]$_DFF_PN0_
      5.3400 slack (MET)
    func mode, setup at slow_1p08V_125C, group asynchronous
      Startpoint: u_rst_sample_sync/u_sync/q$_DFF_PN0_
      Endpoint: u_desc_queue/read_word_q[0]$_DFFE_PN0P_
      4.3337 slack (MET)
    func mode, setup at slow_1p08V_125C, group path delay
      Startpoint: u_rst_fabric_sync/u_sync/q$_DFF_PN0_
      Endpoint: u_desc_cdc/u_fabric_reset_sync/sync_stage_q[0]$_DFF_PN0_
      5.4912 slack (MET)
    func mode, hold at fast_1p32V_m40C, group clk_sample
      Startpoint: u_desc_queue/word0_q[55]$_DFF_P_
      Endpoint: u_desc_queue/word1_q[53]$_DFF_P_
      0.0539 slack (MET)
    func mode, hold at fast_1p32V_m40C, group clk_fabric
      Startpoint: u_ahb_regs/data_index_q[0]$_DFFE_PN0P_
      Endpoint: u_ahb_regs/gen_stage[3].word_q[18]$_SDFF_PN0_
      0.0784 slack (MET)
    func mode, hold at fast_1p32V_m40C, group asynchronous
      Startpoint: u_rst_sample_sync/u_sync/q$_DFF_PN0_
      Endpoint: u_burst_ctrl/discard_sum_q[2]$_DFF_PN0_
      0.4327 slack (MET)
    shift mode, setup at slow_1p08V_125C, group clk_sample
      Startpoint: scan_in[6] (input port clocked by clk_sample)
      Endpoint: u_desc_queue/read_capture_q[46]$_DFF_P_
      21.8809 slack (MET)
    shift mode, setup at slow_1p08V_125C, group clk_fabric
      Startpoint: u_ahb_regs/gen_stage[7].word_q[30]$_SDFF_PN0_
      Endpoint: scan_out[7] (output port clocked by clk_fabric)
      21.9978 slack (MET)
    shift mode, setup at slow_1p08V_125C, group path delay
      Startpoint: rst_sample_n (input port clocked by clk_sample)
      Endpoint: u_desc_queue/push_word_q[1]$_DFFE_PN0P_
      17.5770 slack (MET)
    shift mode, hold at fast_1p32V_m40C, group clk_sample
      Startpoint: u_desc_queue/word0_q[55]$_DFF_P_
      Endpoint: u_desc_queue/word1_q[53]$_DFF_P_
      0.0539 slack (MET)
    shift mode, hold at fast_1p32V_m40C, group clk_fabric
      Startpoint: u_ahb_regs/data_index_q[0]$_DFFE_PN0P_
      Endpoint: u_ahb_regs/gen_stage[3].word_q[18]$_SDFF_PN0_
      0.0784 slack (MET)

The worst functional path is still the descriptor queue's seed step, a 32-bit add
whose carry ripples through 45 gates::

    Startpoint: u_desc_queue/shadow_seed[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_sample)
    Endpoint: u_desc_queue/work_hi_q[25]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_sample)
    Path Group: clk_sample
                                           9.6920   data arrival time
                                          10.3245   data required time
                                           0.6325   slack (MET)

The AHB inputs' worst setup path now starts at ``ahb_hwdata[3]`` through its buffer,
at +5.340 ns against +5.415 ns in r16. The buffered inputs, from ``make input-paths``:

====== ====== ============== ======== =========================================
mode   corner group          slack    endpoint
====== ====== ============== ======== =========================================
func   slow   ``tref_time``  +3.916   ``u_slot_timer/tref_port_time_q[33]``
func   slow   ``tref_load``  +3.783   ``u_slot_timer/tref_port_load_q``
func   slow   ``ahb_hwdata`` +5.340   ``u_desc_cdc/level[5]``
func   slow   resets         +7.392   ``rst_fabric_n``, recovery at its synchronizer
func   fast   ``tref_time``  +0.146   ``u_slot_timer/tref_port_time_q[2]`` (hold)
func   fast   ``ahb_hwdata`` +0.253   ``u_desc_cdc/request_command_q[0]`` (hold)
shift  slow   ``tref_time``  +35.236  as in the functional mode
shift  slow   resets         +17.577  ``rst_sample_n`` to ``push_word_q[1]``
shift  fast   ``tref_time``  +0.146   as in the functional mode
====== ====== ============== ======== =========================================

``scan_en`` and ``test_mode`` have no timed path in either mode, because each mode
holds them by case analysis, and the resets' hold is a false path from the ports. The
``tref_time[33]`` path, with the buffer driving the old Metal5 wire to the port's first
buffer beside the slot timer::

    Startpoint: tref_time[33] (input port clocked by clk_sample)
    Endpoint: u_slot_timer/tref_port_time_q[33]$_DFF_P_
                             3.000    5.357 ^ input external delay
         1    0.015    0.064    0.038    5.395 ^ tref_time[33] (in)
         2    0.349    0.555    0.417    5.812 ^ pin_buffer_tref_time_33/X (sg13g2_buf_4)
         1    0.003    0.061    0.480    6.293 ^ input7110/X (sg13g2_buf_1)
                                         6.293   data arrival time

Figures
-------

Sign-off's figures: setup +0.632 ns at the slow corner, hold +0.054 ns at the fast
corner, 1,051,075 um2 of cells (827 um2 more than r16, the 57 buffers), 2.665 m of wire,
62.6 mW on the workload. The record check passed against r14's record, and ``runs/signoff.csv`` was
then renewed from this run with ``--record``.

.. image:: img/r17_units.png
   :width: 420

Sign-off notes that bear on the result:

- In a release of over 10,000 cells the kit's extra DRC rules are not run. The trial's
  sign-off on the same layout, without the release bars, ran them and found nothing
  (r17t).
- The SRAMs are black boxes in LVS and DRC, and density was not checked.
- The kit's RC rules are nominal, and the corners take 1.12 and 0.88 times their
  capacitance.

Not checked: no chip-level run has read the new views.
