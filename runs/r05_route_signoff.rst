Run r05: first routed pass and full sign-off run
================================================

The span-6 design taken to GDS with the flow of commit 5063720 (own clock trunk,
balanced gated branches, the widened bank block and antenna repair after global
routing), on 6 threads. The only difference from the committed flow is the name of
the clock delay cells: the run named cells and nets ``clkdelayN`` from one counter,
which left a cell and a net of the same name. Sign-off's netlist reader stopped on
it and 27 nets had no parasitics. The cells and nets were renamed on the routed
database (``clkdelay_cellN``, ``clkdelay_netN``, no geometry changed), which is what
the committed ``flow/clock_balance.tcl`` now writes, and the sign-off run read that.

.. image:: img/r05_final.png

The clock trees as built, clk_sample from the south-west pin to the centre of its
sinks and clk_fabric along the south edge to the east:

.. image:: img/r05_clocks.png

Changes that decided this run, against runs r03 and r04:

- Tie cells for the banks' mask and BIST pins and the channel registers' resets
  were made after the channel's region and stayed outside it, 300 to 700 um from
  their pins, on the only horizontal layer over the banks. They now join the
  channel group, and the bank columns have 80 um of rows between them.
- The tree builder put the clock gates and SRAMs on a tree of their own. The trunk
  is now placed by the flow, the tree is built from the tap nets with every gated
  net listed, and gated branches and SRAM clock pins get delay buffers up to the
  registers' mean arrival, after placement and again on the global routes.

================================ ================== =================
figure                           r04 (stock)        r05
================================ ================== =================
global-route overflow            3,866              0
detailed-route violations        not run            0
clk_sample insertion, slow       2.39 to 3.14 ns    2.06 to 2.39 ns
clk_sample skew, slow            0.75 ns            0.33 ns
clk_fabric skew, slow            0.79 ns            0.25 ns
DAC registers from the mean      not measured       -0.031 ns
standard cells placed            71,226             71,331
utilization, routed              not routed         57.9%
================================ ================== =================

Clock figures are from ``make clock-report`` on the flow's extraction, with the
SRAM clock pins counted as sinks.

Sign-off (``signoff run signoff/btx.toml -j 10 --record``, sources of commit 5063720; its figures are in ``runs/signoff.csv``)
gave SIGNOFF FAIL with 24 checks passed. Setup and hold pass in both modes at all
three corners, with a worst setup slack of +0.815 ns at the slow corner and a worst
hold slack of +0.045 ns at the fast corner; DRC with the kit's deck and LVS are clean:

::

  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    9 of 9 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  electrical   10 of 19 items passed
          slew: 15 pins over; worst u_sym_buffer/gen_bank[0].u_bank/addr_q[4] 3.262 ns (at most 2.507)
          fanout: clkbuf_0_u_burst_ctrl/armed_gclk_phase/X 16 (at most 8)
          port_buffers: scan_in[3] to scan_in[6] and six scan_out ports have no buffer
  OPEN  gatesim      0 of 24 items passed
          synth/test=bus: unmapped read: 0x100 reads 0x42545801
  ERROR power, ir    the workload fails on the final netlist: SNAP_VALID not set after the acknowledge
  SIGNOFF FAIL btx (not signed off): 24 passed; failed: power, ir, electrical; open: gatesim

The project's own checks on this database: scan shift through all eight chains
(914 to 915 flops on clk_sample, 577 on clk_fabric, 0 wrong bits), restart fanout
at most 21 sinks of 24, no TopMetal2 shape, clock report within 2.7 ns and 0.6 ns at
both corners. The stage balance fails with 9 stages more than 1.5 ns above the
worst (1.558 ns, horner_stage5), the furthest mixer_stage3 at +3.15 ns.

The gate-level runs fail in every run from every random start, while the RTL passes
and equivalence holds. The RTL bench fails the same way once Verilator starts it
from random values (``+verilator+rand+reset+2``): SNAP_LO reads 0x2dd11e45 at
start-up, where the interface gives 0. Registers without a reset that the host can
read before they are written are the likely cause; the RTL and the bench are not
changed yet. Power and IR drop were therefore not measured by sign-off. The flow's
own analysis gives 1.32% on VDD and 0.86% on VSS, against 3%.

Gate-level runs after the bench fix
-----------------------------------

The two failures turned out to be unrelated. On the flat netlist Verilator never
re-evaluated logic that depends only on a signal the tests write through their
virtual interface. The address decode ``~|ahb_haddr[11:7]`` was computed once at
start-up and stayed 1, so 0x100 read the ID. The generated model shows the net
assigned only in its start-up routine::

  vlSelfRef.btx_tb__DOT__dut__DOT__n_so267 = (1U & (~ (IData)((0U != (0x0f80U
      & (IData)(vlSymsp->TOP__btx_tb__DOT__bus.haddr))))));   // __Slow.cpp only

The bench now copies every driven signal to the ports in one process of the top
module, which wakes on each of them. The RTL start-up miss came from the two
registers on gated clocks with an asynchronous reset (snapshot and last tag). From
a two-state random start the synchronized fabric reset can already be low, so it
never falls and the gated clock never runs. Their clock gates now also open while
the reset is asserted.

``signoff run --only gatesim,power,ir`` on r05's databases with the new bench (the
final netlist still has the old snapshot gates):

.. code-block:: text

  FAIL  gatesim      24 of 25 items passed
          fail pending/*: nothing fails under the pending row btx:gatesim: remove the row
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
          drop/VSS: 0.041083 % (at most 3), 0.493 mV
          drop/VDD: 0.08975 % (at most 3), 1.08 mV
  figures: power_mw=63.792

Every run passes on both netlists, from three random starts and from all ones. The
only failure is the stale pending row, which was then removed with the power and IR
rows. The workload draws 63.8 mW at the typical corner, 19.2 mW of it in the clock
network.
