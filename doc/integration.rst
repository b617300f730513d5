Integration notes
=================

The burst transmit engine ``btx`` is one flat hard block of 1802.10 x 1441.68 um with
two clock domains. It holds 60,743 synthesized cells and five SRAM macros, one 256x64
for the descriptor queue and four 512x32 for the symbol buffer. As placed and routed in
run r39 it has 72,460 standard cells, at a utilization of 58.69%. The chip connects it
to a host on AHB-Lite, to the mapper, to the network time reference and to the DAC.
The ports and registers are in the Interface document, and the floorplan and clock
trees in the Specification (Floorplan and clocking). These notes cover the views that
the chip receives and what the chip must provide.

Release 3.2 is one layout, made from the RTL with the spectral inversion and three
mends (Changes from 3.0), and signed off as both grades, 115.2 MHz and 128 MHz, with
the release bars in run r40 on the layout that run r39 built. Sign-off gave SIGNOFF
PASS for both grades (``btx`` and ``btx128``), with 30 checks passed in each, and the
``record`` check passed against the figures recorded from run r37, the sign-off of
the same design before r39 added three stage buffers (Release notes, Release 3.2).

After sign-off, run r40 passed every project check at both grades, among them the
clock report, stage balance, input paths, scan shift, four-state simulation, restart
fanout, and the hand-off views and their check. The measured figures in these notes
are run r40's unless a paragraph names another run. Where a paragraph names run r37,
its figure was read on r36's layout and differs from r40's in no printed digit.

Grades
------

The two grades differ only in the period of ``clk_sample``. The block works in
sample periods, so its function is the same in both, and the symbol rates and the
units of the descriptor fields follow the grade's sample rate (Fs).

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 26 22

   * - grade
     - ``clk_sample``
     - symbol rate
     - rate word R
     - start time, duration, rate and frequency words
     - functional SDC views
   * - 115.2 MHz
     - 8.68 ns
     - 1.8 to 28.8 Msymbol/s
     - 2**26 to 2**30 (Fs/64 to Fs/4)
     - periods of 8.68 ns, fractions of 115.2 MHz
     - ``btx_func_<corner>.sdc``
   * - 128 MHz
     - 7.8125 ns
     - 2.0 to 32 Msymbol/s
     - 2**26 to 2**30 (Fs/64 to Fs/4)
     - periods of 7.8125 ns, fractions of 128 MHz
     - ``btx128_func_<corner>.sdc``

Software programs each grade in its own units. Software written for release 1.1
programs the wrong rates and start times on a 128 MHz part, and a 1.8 Msymbol/s
carrier is out of that grade's range.

The minimum reset length is 8 cycles of ``clk_fabric`` (160 ns) in both grades, because
it does not depend on the sample period (Resets). ``clk_fabric`` runs at 20 ns and the
shift mode at 40 ns in both.

One layout serves both grades, so the chip receives one GDS, one LEF, one netlist,
one pair of SPEF files and one set of Liberty views, which carry no period. Ports, pin
positions, the outline and the supply pins are the same. Only the functional SDC views
are written for each grade (Hand-off views).

The grades are signed off under their own configurations, ``btx`` (``signoff/btx.toml``
with ``flow/btx_func.sdc``) and ``btx128`` (``signoff/btx128.toml`` with
``flow/btx128_func.sdc``). Both mode files set the period in one place and source
``flow/btx_common.sdc``, so the port budgets, uncertainties and derates are the same.
The shift mode uses ``flow/btx_shift.sdc`` in both.

Changes from 3.0
----------------

Release 3.2 is a new layout from synthesis on. Its RTL is release 3.0's with the
spectral inversion and three mends found at the ports. The inversion was first built
as an ECO on release 3.0's layout, release 3.1, which was never released (Release
notes, Release 3.1). The chip sees these changes:

* Bit 16 of descriptor word 3 (STAGE6 bit 16), reserved and ignored in release 3.0, is
  INVERT from release 3.2. A burst with INVERT set is sent with ``dac_i`` and
  ``dac_q`` exchanged (Interface, DAC port). Software that writes the reserved bits as
  zero gets release 3.0's output.
* REQ_DONE is now also set when the resync acknowledge returns after a reset, so a
  host that works on interrupts sees REQ_DONE after every resync (Interface, IRQ_STATUS
  and IRQ_ENABLE). In release 3.0 only the other acknowledges set it.
* A burst placed behind discarded symbols now gets its data when the mapper writes
  during the drain. The symbol buffer drains one symbol a cycle while the mapper
  writes, by skipping the symbols that will be dropped and keeping a count of them,
  and its prefetch holds more reads (Specification, Symbol accounting). In release 3.0
  such a burst could go out with zeros in place of its first symbols.

Inside the block, the time counter's load register is kept in 16 copies, so that no
register of the restart path drives more than 24 sinks (21 at most in run r40). Scan
chains 0 to 6 grow by the new registers (Test).

The ID register reads 0x42545801 in both releases, and a release 3.0 part ignores the
INVERT bit, so the chip's software must know which release it drives before it sets
INVERT. Ports, pin positions and pin order, the outline, the supply pins, the routing
layers, the register map, both grades, the burst latency of 18 cycles, the throughput
and the constraints are release 3.0's, and ``make check-handoff`` on run r40 found the
LEF's pins equal to the committed pin table.

Because the layout is new, every timing arc, pin load and clock figure of the views
changes. The chip receives a new GDS, LEF, Liberty views, netlists (``btx.v`` and
``btx_pg.v``), SPEF files and SDC views. The main figures against release 3.0, with
setup at the slow corner and hold at the fast corner:

======================================== ======================== ========================
figure                                   3.0, run r29             3.2, run r40
======================================== ======================== ========================
workload power, 115.2 and 128 MHz        49.09 and 54.44 mW       49.55 and 54.95 mW
``clk_sample`` insertion and skew, slow  1.987 to 2.398, 0.411 ns 1.991 to 2.480, 0.488 ns
``clk_fabric`` insertion and skew, slow  1.677 to 1.948, 0.271 ns 1.634 to 1.910, 0.277 ns
setup slack, 115.2 and 128 MHz           +1.325 and +0.457 ns     +1.312 and +0.445 ns
hold slack                               +0.050 ns                +0.052 ns
DAC clock-to-output, slow                2.45 to 2.82 ns          2.39 to 2.73 ns
DAC clock-to-output, fast                1.06 to 1.21 ns          1.06 to 1.21 ns
DAC setup slack, 115.2 and 128 MHz       2.10 and 1.23 ns         2.19 and 1.32 ns
DAC hold slack                           1.01 ns                  1.01 ns
``sym_ready`` setup slack, 128 MHz       2.34 ns                  2.40 ns
heaviest signal input, slow and fast     7.7 and 7.3 fF           8.1 and 7.7 fF
buffered inputs, setup, 115.2 and 128    +1.741 and +0.874 ns     +1.959 and +1.092 ns
buffered inputs, hold                    +0.055 ns                +0.063 ns
``VDD`` static IR drop, 115.2 and 128    1.01 and 1.12 mV         1.11 and 1.23 mV
======================================== ======================== ========================

The DAC figures count from an ideal edge at the ``clk_sample`` pin, as the timing
views do (DAC port). The heaviest signal input is now ``sym_data[7]``, and the clock
pins keep their loads. The worst buffered input for setup is still ``sym_valid``, and
for hold ``scan_in[3]`` (``make input-paths``).

Changes from 2.1
----------------

Release 3.0 is a new layout from synthesis on, made to cut the block's power. The
function, ports, pin positions, outline, supply pins, routing layers and grades are
release 2.1's, and ``make check-handoff`` on run r29 found the LEF's pins equal to the
committed pin table. Inside the block:

* The three pipeline stages of the branch filters and the address and data registers
  at the five SRAMs' pins are clocked through clock gates, 29 new sg13g2_slgcp_1
  cells in all. The SRAMs' enable, write and read registers stay on the free clock.
* The leaf buffers of the clock tree are sg13g2_buf_4, except leaves that drive a
  clock gate or a macro or whose registers span over 150 um. A register that the tree
  builder leaves on a branch net gets a leaf buffer of its own (21 registers in run
  r29). The tree has no dummy load cells.
* The SRAM clock lead is set again on the routed, extracted tree (Clocks).
* Data bits 31:24 of the symbol banks are tied to zero at the macro, so the banks
  have 32 fewer registers and scan chains 0 to 6 are 4 or 5 flops shorter (Test).

The chip receives a new GDS, LEF, Liberty views, netlists (``btx.v`` and
``btx_pg.v``), SPEF files and SDC views. Every timing arc, pin load and clock figure
of the views changes with the layout. Workload power at the typical corner falls by
about 22% in both grades:

====== ==================== ==================== ==========
grade  2.1, run r23 (mW)    3.0, run r29 (mW)    change
====== ==================== ==================== ==========
115.2  62.59                49.09                -21.6%
128    69.42                54.44                -21.6%
====== ==================== ==================== ==========

The pin loads move by at most 1.3 fF on any input. The heaviest signal input is still
``sym_data[9]``, now 7.7 fF in the slow view and 7.3 fF in the fast view (8.2 and
7.7 fF in 2.1), and the clock pins are unchanged at 19.1 and 18.8 fF slow and 20.9
and 20.6 fF fast. Clock insertion and the timing at the ports, with setup at the slow
corner and hold at the fast corner:

======================================== ======================== ========================
figure                                   2.1, run r23             3.0, run r29
======================================== ======================== ========================
``clk_sample`` insertion and skew, slow  2.176 to 2.495, 0.318 ns 1.987 to 2.398, 0.411 ns
``clk_fabric`` insertion and skew, slow  1.631 to 1.927, 0.296 ns 1.677 to 1.948, 0.271 ns
DAC clock-to-output, slow                2.56 to 2.91 ns          2.45 to 2.82 ns
DAC clock-to-output, fast                1.12 to 1.26 ns          1.06 to 1.21 ns
DAC setup slack, 115.2 and 128 MHz       2.01 and 1.14 ns         2.10 and 1.23 ns
DAC hold slack                           1.07 ns                  1.01 ns
``sym_ready`` setup slack, 128 MHz       2.49 ns                  2.34 ns
buffered inputs, setup, 115.2 and 128    +1.588 and +0.721 ns     +1.741 and +0.874 ns
buffered inputs, hold                    +0.081 ns                +0.055 ns
======================================== ======================== ========================

The worst buffered input for setup is ``sym_valid`` in both releases (``make
input-paths``), and for hold in run r29 it is ``scan_in[3]``. The block's static IR
drop rises slightly on ``VDD``, to 1.01 mV at 115.2 MHz and 1.12 mV at 128 MHz
(Static IR drop).

Changes from 2.0
----------------

None that the chip sees. Release 2.1 signs off the 128 MHz grade (run r23), which
release 2.0 left open on the testbench's mutant score; the views are release 2.0's.

Changes from 1.1
----------------

Release 2.0 is a new layout from synthesis on. The chip sees these changes:

* The 128 MHz grade is new. The 115.2 MHz grade keeps release 1.1's function, units,
  ports, pin positions, outline and supply pins.
* Each signal input drives a buffer that is placed beside its pin during placement,
  in place of release 1.1's ECO (Specification, Input pins). Every signal input is at
  most 20 fF in both the slow and the fast view. The two clock pins stay bare and have
  a bar of 25 fF.
* The functional SDC views of the 128 MHz grade (``btx128_func_<corner>.sdc``) are new.
* Every timing arc, pin load and clock figure of the views changes with the layout.

Inside the block two changes let the layout close at 7.8125 ns with the same function
and the same 18 cycles of burst latency. The SRAM clock pins are balanced 0.2 ns ahead
of the registers, so the SRAM reads get more of the period (Specification, Clock
trees), and the descriptor queue's seed step no longer waits on a 32-bit carry chain
(Specification, Queue, prefetch and arming).

The input pin loads of release 2.0 (run r22), by group:

========================== ====== =========================== ====================
inputs                     pins   1.1, run r17, slow (pF)     2.0, slow and fast (pF)
========================== ====== =========================== ====================
``tref_time``              48     0.005 to 0.006              0.0054, 0.0052 to 0.0055
``sym_data``               24     up to 0.0166                0.0082, 0.0056 to 0.0077
other signal inputs        65     up to 0.009                 at most 0.0056
``clk_sample``             1      0.0191                      0.0191, 0.0209
``clk_fabric``             1      0.0188                      0.0188, 0.0206
========================== ====== =========================== ====================

Changes from 1.0
----------------

Release 1.1 is release 1.0's layout (run r16) with a buffer next to each of the 57
inputs that loaded the chip with more than 20 fF. In 1.0 these inputs drove their wires
to buffers placed beside their logic, up to 1.5 mm inside the block. The buffers were
added by an ECO on the routed database, so the placement, the clock trees and every
other wire of 1.0 are unchanged (Specification, Input pins). The chip sees the change
in the pin loads (Pins) and in the buffered inputs' timing arcs, which grow by the
buffer's delay. Outputs, clocks and the block's worst paths are as in 1.0.

========================== ====== ======================== =====================
inputs                     pins   1.0, run r16 (pF)        1.1, run r17 (pF)
========================== ====== ======================== =====================
``tref_time``              48     0.160 to 0.355           0.005 to 0.006
``test_mode``, ``scan_en`` 2      0.147, 0.110             0.005, 0.005
``ahb_hwdata``             32     0.004 to 0.045           0.004 to 0.009
resets                     2      0.039, 0.039             0.006, 0.005
``tref_load``              1      0.032                    0.005
========================== ====== ======================== =====================

In run r17 the buffered inputs kept at least 3.78 ns of setup slack at the slow corner
and 0.146 ns of hold slack at the fast corner in both modes, against the budgets of
Timing at the ports (``make input-paths``).

Hand-off views
--------------

``make handoff`` builds every view from the flow's final database (``6_final.odb`` and
``6_final.gds``) and from sign-off's extracted parasitics, into ``build/handoff/``.
``RESULTS`` and ``SIGNOFF_OUT`` point it at another run. ``make check-handoff`` then
checks the views against the database, and ``make signoff`` runs both after sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``btx.gds``
     - The signed-off layout with fill, top cell ``btx``, layers up to TopMetal1. It
       is the flow's ``6_final.gds``, copied once its single top cell is found to be
       ``btx``.
   * - ``btx.lef``
     - Abstract: outline, signal pins, the TopMetal1 straps as the ``VDD`` and ``VSS``
       pins, and obstructions on Metal1 to Metal5 and TopMetal1. It is read with the
       kit's technology LEF.
   * - ``btx_slow_1p08V_125C_max.lib``, ``btx_slow_1p08V_125C_min.lib``
     - Timing views at the slow corner, for max and for min analysis
   * - ``btx_fast_1p32V_m40C_max.lib``, ``btx_fast_1p32V_m40C_min.lib``
     - Timing views at the fast corner, for max and for min analysis
   * - ``btx.v``
     - Netlist for simulation, without fill cells and antenna diodes, with the SRAMs
       as macro instances. It simulates with the kit's cell and SRAM models and the
       clock-gate model in ``scripts/models``.
   * - ``btx_pg.v``
     - Netlist for chip-level LVS, with ``VDD`` and ``VSS`` ports and the supply pins
       of every cell and macro (``VDD!``, ``VDDARRAY!`` and ``VSS!`` on the SRAMs). It
       keeps the antenna diodes, which are devices, and leaves out the fill cells,
       which hold none.
   * - ``btx_slow_1p08V_125C.spef``, ``btx_fast_1p32V_m40C.spef``
     - Sign-off's extraction, maximum RC for the slow corner and minimum RC for the
       fast corner
   * - ``btx_func_slow_1p08V_125C.sdc``, ``btx_func_fast_1p32V_m40C.sdc``
     - Functional mode of the 115.2 MHz grade, ``clk_sample`` at 8.68 ns
   * - ``btx128_func_slow_1p08V_125C.sdc``, ``btx128_func_fast_1p32V_m40C.sdc``
     - Functional mode of the 128 MHz grade, ``clk_sample`` at 7.8125 ns
   * - ``btx_shift_slow_1p08V_125C.sdc``, ``btx_shift_fast_1p32V_m40C.sdc``
     - Shift mode of both grades, both clocks at 40 ns

Each SDC holds the block's constraints for its grade, mode and corner, as ``write_sdc``
gives them from a session with the project's mode file and that corner loaded, so that
every value is resolved and no file of the installed tools is needed. The chip takes
the functional files of the grade it is built for, and the shift files in either case.

The written SDCs time the block with its own netlist and SPEF. The port budgets count
from the mean clock arrival at the registers, so each budget names the clock pin of
the register whose arrival lies nearest that mean (``-reference_pin``). That register
differs between the corners, so each corner has its own file, as sign-off times each
corner in a session of its own. The two corner files of a grade and mode differ only
in these registers.

Timing views
~~~~~~~~~~~~

Each corner's views are written by ``scripts/handoff_liberty.tcl`` in an OpenROAD
session of their own, with only that corner's cells and parasitics loaded. The script
times the routed block port by port and writes the arcs itself. OpenROAD's
``write_timing_model`` was tried first on run r11 and was not used, for three reasons
seen at the slow corner:

* It leaves out the 5% derates of the constraints, so its setup and hold constraints
  were 0.09 to 0.25 ns smaller than the block's own.
* It gives one clock-to-output, the latest, so a hold check on ``ahb_hrdata`` through
  it was up to 2.9 ns optimistic.
* Its clock-to-output was up to 0.12 ns earlier than the block's own, most likely
  because it sets the output loads after the parasitics are read, and OpenSTA times
  such a load wrongly until the parasitics are read again.

The views hold:

* setup and hold at every input against each clock that captures it, with recovery
  and removal at asynchronous pins counted as setup and hold,
* clock-to-output at every output, in tables over 1 to 300 fF,
* the clocks ``clk_sample`` and ``clk_fabric``, with their earliest and latest
  arrival at the registers and macros as ``min_clock_tree_path`` and
  ``max_clock_tree_path``,
* the capacitance of each input's whole port net, wire included,
* ``VDD`` and ``VSS`` as supply pins.

The views are read as follows:

* The ``_max`` view serves max (setup) analysis and the ``_min`` view min (hold)
  analysis at the same corner, for example ``read_liberty -max`` and
  ``read_liberty -min`` in OpenSTA. They differ only in the clock-to-output arcs. A
  Liberty arc has one delay, and when one view held two such arcs for each output,
  OpenSTA gave both the first one's delays, so the latest and earliest paths cannot
  share a view.
* Every arc counts from an ideal edge at the pin, because the block's SDC drives each
  port with an sg13g2_buf_2 and that cell's delay would otherwise be counted twice.
* The block's 5% derates are in the arcs. The chip must not derate the instance again:
  ``set_timing_derate -cell_delay -early 1.0 [get_cells u_btx]`` and the same with
  ``-late``.
* Periods do not enter the arcs, so the same views serve both grades, with the grade's
  period set in the chip's SDC. ``scan_en`` and ``test_mode`` are left free when the
  views are written, so they hold the paths of both modes: ``scan_in`` to the first
  flop of each chain, the last flop to ``scan_out``, the test controls to their
  registers, and the reset pins straight to the flops through the test-mode bypass.
  The shift mode is therefore covered by the same views. In the functional mode the reset arcs are pessimistic, because
  ``test_mode`` at 0 shuts the bypass.
* ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are not read by the block
  (Interface, AHB-Lite slave) and have no arcs.

Each signal input that the block reads drives one buffer beside its pin, and every
signal input presents at most 20 fF in both the slow and the fast view. The two clock pins are bare, because each drives the first
sg13g2_buf_16 of its clock trunk directly, and a buffer there would only add its delay
to an insertion delay that is capped at 2.7 ns. They have a bar of their own, 25 fF.
In the views of run r40 the heaviest signal input is ``sym_data[7]`` at 8.1 fF in the
slow view and 7.7 fF in the fast view, and the clock pins are 19.1 and 18.8 fF in the
slow view and 20.9 and 20.6 fF in the fast view.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-handoff`` runs these checks, and ``make test-check-handoff`` shows it
failing on a LEF of the wrong size, a fast view that is really the slow one, a shift
SDC whose fabric clock has lost its port, and an input of 0.5 pF.

* LEF. The size equals the database's outline, every port has a pin with exactly the
  database's shapes and layer, every signal pin lies on one edge, ``VDD`` and ``VSS``
  are supply pins on TopMetal1 only, Metal1 to Metal5 and TopMetal1 are obstructed,
  Metal1, Metal4 and Metal5 over the whole block, no obstruction covers a pin, and
  TopMetal2 does not appear.
* Pin load. In the slow and the fast view every signal input's capacitance is at most
  20 fF and each clock pin's at most 25 fF, and each min view gives the same figure as
  its max view.
* Liberty. At each corner the routed block is timed with its SPEF, and a wrapper
  around the two views is timed in OpenSTA with the instance derate above. Every port
  is timed against each clock at an input or output delay of 0 and the specification's
  10 fF load. Every setup and hold slack must agree within 10 ps, and an arc that
  exists on one side only fails.
* SDC. Each written SDC of each grade times the routed block at its corner with no
  unconstrained endpoint, and its worst setup and hold slack for each clock must lie
  within 2 ps of the project's own mode file (``flow/btx_func.sdc``,
  ``flow/btx128_func.sdc`` or ``flow/btx_shift.sdc``), read as sign-off reads it.

On run r40 the LEF matched the database (222 ports, 291 pin shapes), the frozen
outline and the committed pin table of release 1.1 (31 rows), no input was over its
bar, and the views matched the routed block in all 428 port checks at each corner, to
within 0.05 ps. The written SDCs of both grades and of the shift mode left no endpoint
unconstrained and gave the project's worst slacks, among them these on
``clk_sample`` in the functional mode:

=========== ======================== ======================== ======================
grade       setup, slow corner       hold, slow corner        hold, fast corner
=========== ======================== ======================== ======================
115.2 MHz   +1.312 ns                +0.224 ns                +0.052 ns
128 MHz     +0.445 ns                +0.224 ns                +0.052 ns
=========== ======================== ======================== ======================

In the shift mode the reset pins reach the first stages of the reset-level
synchronizers in ``u_desc_cdc`` through the test-mode bypass. The shift SDCs give
the resets the scan ports' input budget against their own clock, so these stages
are constrained.

Pins
----

The pins below are generated from the hand-off LEF and the slow and fast Liberty views
by ``scripts/pin_table.py`` (run r40). Signal pins are 0.20 um wide and 0.80 um deep.
Positions are the centres of the pin shapes, from the block's southwest corner, and
the capacitance is each input's whole port net, wire included, at each corner. The
pins are release 1.1's, and ``make check-handoff`` holds the LEF to this table. On run
r40 every layer, edge, position and pitch in it was found equal. The check does not
compare the capacitance, which follows the layout.

.. include:: pin_table.rst

The pin sides follow the data flow. ``clk_sample`` enters at the southwest corner
next to the DAC clock divider, the resets and test ports sit at the south end of the
west edge, the time reference on the west edge, the DAC port on the west half of the
south edge, AHB-Lite and ``irq`` on the east edge, and the mapper stream on the north
edge over the symbol-bank block.

Supplies and TopMetal2
----------------------

The supply pins are the 71 vertical TopMetal1 straps in the second table above, 3.2 um
wide, with ``VDD`` and ``VSS`` alternating every 25 um. Inside, the grid has Metal1
follow-pin rails and, over the SRAMs, horizontal Metal5 straps that cross their
vertical Metal4 supply pins. Signals route on Metal1 to Metal5.

The block draws no TopMetal2, so that layer belongs to the chip over the whole block.
The chip's TopMetal2 straps are expected to cross the TopMetal1 pins and feed them
through TopVia2 at the crossings. The LEF obstructs TopMetal1 between the straps,
with one spacing (1.64 um) left free beside each strap, and lists nothing on
TopMetal2.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail, shared between the block and the chip, because the drops of
the two levels add. Sign-off's IR analysis of run r40 gave the block's own share, at
the workload's activity and each grade's clock:

====== ========== ============= ========== ======================================
grade  rail       worst drop    of 3.0%    conditions
====== ========== ============= ========== ======================================
115.2  VDD        1.11 mV       0.092%     49.5 mW, typical corner (1.2 V)
115.2  VSS        0.44 mV       0.037%     as above
128    VDD        1.23 mV       0.103%     54.9 mW, typical corner (1.2 V)
128    VSS        0.49 mV       0.041%     as above
====== ========== ============= ========== ======================================

The worst ``VDD`` drop is about 0.1 mV higher than release 3.0's (1.01 and 1.12 mV in
run r29). It sits at a leaf buffer of the ``clk_sample`` tree in both grades, and the
worst ``VSS`` drop at another buffer of the same tree.

The chip therefore has about 2.9% of each rail for its grid down to the TopMetal1
pins. Sign-off feeds the block along the whole length of every TopMetal1 strap. A
chip that feeds the straps only where its TopMetal2 crosses them adds drop along
TopMetal1, which the block's figure does not include.

Clocks
------

* ``clk_sample`` (8.68 ns in the 115.2 MHz grade, 7.8125 ns in the 128 MHz grade) comes
  from the DAC clock divider, which sits next to the block's southwest corner, where
  the clock pin is placed. At chip level it is the divider's generated clock, and the
  block's constraints take the same clock at its pin. The block generates no clock and
  has no clock output.
* ``clk_fabric`` (50 MHz, 20 ns) enters at the same corner. It is asynchronous to
  ``clk_sample``, and the crossings between the two are inside the block, so the chip
  needs no timing between them.
* In the shift mode both clocks run at 25 MHz from the tester, in both grades.

Insertion delay per domain, from ``make clock-report`` on run r40 with sign-off's
parasitics, counted from the clock pin driven by an sg13g2_buf_2 as the SDC assumes
(latest arrival at each register and macro clock pin):

============== ====== ======= ========= ========= ========== ==========
clock          corner sinks   min (ns)  max (ns)  mean (ns)  skew (ns)
============== ====== ======= ========= ========= ========== ==========
``clk_sample`` slow   6,520   1.991     2.480     2.274      0.488
``clk_fabric`` slow   577     1.634     1.910     1.794      0.277
``clk_sample`` fast   6,520   0.882     1.108     1.015      0.226
``clk_fabric`` fast   577     0.737     0.855     0.804      0.117
============== ====== ======= ========= ========= ========== ==========

The shift mode gives the same figures. The specification's limits, 2.7 ns of insertion
and 0.6 ns of skew at the slow corner, are met, and they are the same in both grades.
The timing views count from an ideal edge at the pin instead, with early and late
derates, and give these rising-edge clock tree paths (views of run r40):

============== ====== ============= =============
clock          corner min (ns)      max (ns)
============== ====== ============= =============
``clk_sample`` slow   1.679         2.344
``clk_fabric`` slow   1.357         1.776
``clk_sample`` fast   0.752         1.057
``clk_fabric`` fast   0.621         0.804
============== ====== ============= =============

The SRAM clock pins are aimed 0.2 ns ahead of the mean arrival of the free registers
(Specification, Clock trees). From release 3.0 the aim is set again on the routed,
extracted tree. In run r39's route step, as in run r36's, this step removed six delay
cells, one from the chain of each SRAM and a second from symbol
bank 3's. The earliest sink of ``clk_sample`` is symbol bank 1's clock pin (1.991 ns),
and the latest is a branch filter register
(``u_shaper/gen_rail[1].gen_branch[0].u_branch/branch_stage1_row_q[77]``, 2.480 ns),
220 ps under the 2.7 ns limit.

DAC port
~~~~~~~~

The DAC port is timed against ``clk_sample`` at the block's pin, not against the mean
arrival inside, because the DAC takes its clock from the same divider. The chip must
therefore deliver the divider's clock to the DAC and to the block's pin with the same
phase, within the chip's own share of the 3.5 ns output delay. The 29 DAC output
registers take ``clk_sample`` at 2.273 to 2.296 ns, within 0.022 ns of its mean
arrival (run r40, slow corner).

Counted from an ideal edge at the ``clk_sample`` pin, with the 5% derates and
sign-off's parasitics of run r40, the timing views at a 10 fF load give DAC outputs
that change 2.39 to 2.73 ns after the clock at the slow corner and 1.06 to 1.21 ns
after it at the fast corner. The block may use the period less the 3.5 ns output
delay and 0.26 ns of uncertainty, which is 4.92 ns at 8.68 ns and 4.05 ns at
7.8125 ns, so 2.19 ns and 1.32 ns of setup slack remain at the slow corner. Hold slack
at the fast corner is 1.01 ns against a minimum delay of 0 ns, and hold does not
depend on the grade.

Sign-off counts from the sg13g2_buf_2 that the SDC places at the clock pin, whose
edge reaches the pin up to 0.073 ns later and slower. Its own DAC slacks in run r40
are therefore smaller for setup, 2.05 ns at 115.2 MHz and 1.19 ns at 128 MHz, and
1.06 ns for hold.

Timing at the ports
-------------------

The specification's limits give each interface the share of the period that the chip
may use. These shares are in ns and the same in both grades. The chip's share counts
from the mean clock arrival at the block's registers, except on the DAC port, where it
counts from the ``clk_sample`` pin. The block's share is the grade's period less the
chip's share and the setup uncertainty (0.26 ns on ``clk_sample`` and 0.6 ns on
``clk_fabric``), so on the sample-clock ports it is 0.8675 ns smaller at 128 MHz.

.. list-table::
   :header-rows: 1
   :widths: 24 12 13 13 38

   * - ports
     - chip's share
     - block's share, 115.2 MHz
     - block's share, 128 MHz
     - block's path
   * - ``sym_valid``, ``sym_data``
     - 4.3 ns
     - 4.12 ns
     - 3.25 ns
     - pin to capture register
   * - ``sym_ready``
     - 4.3 ns
     - 4.12 ns
     - 3.25 ns
     - register to pin
   * - ``tref_load``, ``tref_time``
     - 3.0 ns
     - 5.42 ns
     - 4.55 ns
     - pin to input register
   * - ``dac_i``, ``dac_q``, ``dac_txen``
     - 3.5 ns
     - 4.92 ns
     - 4.05 ns
     - ``clk_sample`` pin to output pin, insertion delay included
   * - ``ahb_*`` inputs
     - 9 ns
     - 10.4 ns
     - 10.4 ns
     - pin to register
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - 9 ns
     - 10.4 ns
     - 10.4 ns
     - register to pin

Minimum external delays are 0 ns, with 50 ps of hold uncertainty. Each input is
timed as driven by an sg13g2_buf_2, and each output with a 10 fF load. Scan ports
have 40% of their clock's period in each direction, and ``scan_en`` and ``test_mode``
are static in each mode.

Resets
------

* ``rst_sample_n`` and ``rst_fabric_n`` are active low and asynchronous. Each is
  released through a two-stage synchronizer in its own domain, so the chip may release
  them at any time and in either order.
* Each must be held low for at least 8 cycles of ``clk_fabric`` (160 ns), alone or
  together. Both clocks must run at their functional periods during it, because each
  reset also clears its half of the crossings through a two-stage synchronizer in the
  other domain.
* The logic behind the ports acts first at the third rising edge of its clock after
  the reset pin is sampled high (E3 in the Interface document), and no port takes a
  transfer before that.
* The mapper's stream must be reset by ``rst_sample_n``, on the same net or by a reset
  that is low whenever it is. The stream carries no burst marker, and a mapper that
  is not reset with the engine leaves the later bursts misaligned.
* ``dac_i``, ``dac_q`` and ``dac_txen`` fall to zero as soon as ``rst_sample_n`` falls,
  which cuts a burst in progress. The DAC sees no samples with ``dac_txen`` low.
* While ``rst_fabric_n`` is low the slave answers OKAY and takes no transfer, so the
  bus is not stalled. A fabric reset alone leaves the queued bursts running.
* In the shift mode ``test_mode`` bypasses the synchronizers and the tester drives the
  reset pins directly.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 14 14 42

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk_sample``
     - ``clk_fabric``
     - notes
   * - func
     - 0
     - 0
     - 8.68 ns or 7.8125 ns
     - 20 ns
     - normal operation, ``clk_sample`` by grade
   * - shift
     - 1
     - 1
     - 40 ns
     - 40 ns
     - reset synchronizers bypassed, clock gates open, memories disabled

Full scan uses eight chains, from ``scan_in[k]`` to ``scan_out[k]``. None mixes
domains, so the block has no lockup latches. A chip test controller that joins chains
of different domains must add them. A chain takes ``scan_in`` at the rising edge of
its clock, and ``scan_out`` changes after that edge. The lengths are those of the
scan shift simulation of run r40 on the routed netlist, which shifted every chain
without an error:

=============== ============== =========
chain           clock          flops
=============== ============== =========
0 and 3         ``clk_sample`` 930 each
1, 2 and 4 to 6 ``clk_sample`` 931 each
7               ``clk_fabric`` 577
=============== ============== =========

The chain order follows placement. It can be read from the netlist by following each
``scan_in`` through the SCD pins of the scan flops.

Not checked
-----------

* No chip-level run has read the views. The LEF was not tried in a router at a top,
  and the Liberty views were read only by OpenSTA.
* The views and the check that compares them with the block come from the same
  timer. The check shows that the views reproduce the block's timing at each corner
  and load, not that the timer is right.
* The arcs are scalar in the input and clock slew. A slow edge from the chip at a
  clock pin changes the insertion delay, which the views do not follow.
* The views carry no power, noise or input transition limits.
* The IR-drop share rests on sign-off's feed along the whole of every TopMetal1 strap,
  and on activity from a simulation without cell delays, which leaves out glitch power.
* The written SDCs name inner pins, so they hold only with this netlist.
* The release bars leave out the kit's extra DRC rules in a block of over 10,000
  cells, so run r40's DRC ran 590 rules. A separate DRC run without the bars ran all
  862 rules on the same GDS and found nothing.
