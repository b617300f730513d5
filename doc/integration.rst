Integration notes
=================

The burst transmit engine ``btx`` is one flat hard block with two clock domains. It
contains five SRAM macros (one 256x64 for the descriptor queue and four 512x32 for
the symbol buffer) and about 33,000 cells. The chip connects it to a host on
AHB-Lite, to the mapper, to the network time reference and to the DAC. The ports and
registers are in the Interface document, and the floorplan and clock tree in the
Specification (Floorplan and clocking). These notes cover what the chip must provide
and what it gets.

Clocks
------

* ``clk_sample`` (115.2 MHz, 8.68 ns) comes from the DAC clock divider, which sits next
  to the block's southwest corner, where the clock pin is placed. At chip level it is
  the divider's generated clock, and the block's constraints take the same clock at
  its pin. The block generates no clock and has no clock output.
* ``clk_fabric`` (50 MHz, 20 ns) enters at the same corner. It is asynchronous to
  ``clk_sample``, and the crossings between the two are inside the block, so the chip
  needs no timing between them.
* Inside the block each tree stays within the Specification's insertion delay and
  skew limits. The Liberty views carry the insertion delay.
* The DAC port is timed against ``clk_sample`` at the block's pin, so the chip must
  balance the DAC's clock to that pin.
* In the shift mode both clocks run at 25 MHz from the tester.

Resets
------

* ``rst_sample_n`` and ``rst_fabric_n`` are active low and asynchronous. Each is
  released through a synchronizer inside the block, so the chip may release them at
  any time.
* Each must be held low for the Specification's minimum length (Resets), alone or
  together. Both clocks must run during it, because each reset is also synchronized
  into the other domain.
* The mapper's stream must be reset by ``rst_sample_n``, on the same net or by a reset
  that is low whenever it is. The stream carries no burst marker, and a mapper that
  is not reset with the engine leaves the later bursts misaligned.
* ``dac_i``, ``dac_q`` and ``dac_txen`` fall to zero as soon as ``rst_sample_n`` falls,
  which cuts a burst in progress. The DAC sees no samples with ``dac_txen`` low.
* While ``rst_fabric_n`` is low the slave answers OKAY and takes no transfer, so the
  bus is not stalled. A fabric reset alone leaves the queued bursts running.
* In the shift mode ``test_mode`` bypasses the synchronizers and the tester drives the
  reset pins directly.

Supplies
--------

The supply pins are the vertical TopMetal1 straps of VDD and VSS. Inside, the grid has
Metal1 follow-pin rails and, over the SRAMs, horizontal Metal5 straps that cross
their vertical Metal4 supply pins. The chip's TopMetal2 straps cross the TopMetal1 pins and
feed them through TopVia2 at the crossings. The block never uses TopMetal2, so that
layer over the block belongs to the chip. Block signals route on Metal1 to Metal5.

The static IR-drop budget is 3% per rail, split between the block and the chip level,
because the drops of the two levels add. The block is checked at 3% from its TopMetal1 pins, fed
where the TopMetal2 straps cross them. The chip must therefore strap across each
TopMetal1 pin and budget its drop down to the pins.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - side
   * - ``clk_sample``, ``clk_fabric``
     - southwest corner, next to the DAC clock divider
   * - ``rst_sample_n``, ``rst_fabric_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west edge, south end
   * - ``tref_load``, ``tref_time``
     - west edge
   * - ``sym_valid``, ``sym_data``, ``sym_ready``
     - north edge, centred over the symbol-bank block
   * - ``dac_i``, ``dac_q``, ``dac_txen``
     - south edge, west half
   * - ``ahb_*``, ``irq``
     - east edge

Timing at the ports
-------------------

The specification's limits give each interface the share of the period that the chip may use. The
chip's share counts from the mean clock arrival at the block's registers, except on
the DAC port, where it counts from the ``clk_sample`` pin. The block's share is the
period less the chip's share and the setup uncertainty (0.26 ns on ``clk_sample`` and
0.6 ns on ``clk_fabric``).

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - ports
     - chip's share
     - block's share
     - block's path
   * - ``sym_valid``, ``sym_data``
     - 4.3 ns
     - 4.12 ns
     - pin to capture register
   * - ``sym_ready``
     - 4.3 ns
     - 4.12 ns
     - register to pin
   * - ``tref_load``, ``tref_time``
     - 3.0 ns
     - 5.42 ns
     - pin to input register
   * - ``dac_i``, ``dac_q``, ``dac_txen``
     - 3.5 ns
     - 4.92 ns
     - ``clk_sample`` pin to output pin, insertion delay included
   * - ``ahb_*`` inputs
     - 9 ns
     - 10.4 ns
     - pin to register
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - 9 ns
     - 10.4 ns
     - register to pin

Minimum external delays are 0 ns, with 50 ps of hold uncertainty. Each input is
timed as driven by an sg13g2_buf_2, and each output with a 10 fF load. The test
ports have no budget, and ``scan_en`` and ``test_mode`` are static in each mode.

Modes
-----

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
     - 8.68 ns
     - 20 ns
     - normal operation
   * - shift
     - 1
     - 1
     - 40 ns
     - 40 ns
     - reset synchronizers bypassed, clock gates open, memories disabled

Full scan uses eight chains. Chains 0 to 6 are on ``clk_sample`` and chain 7 on
``clk_fabric``, and none mixes domains, so the block has no lockup latches. A chip
test controller that joins chains of different domains must add them.

Hand-off views
--------------

The Makefile builds these views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - content
   * - GDS
     - Full layout, TopMetal1 and below
   * - LEF
     - Abstract with the outline, signal pins, TopMetal1 supply pins and obstructions
   * - Liberty
     - Timing at the slow (slow_1p08V_125C) and fast (fast_1p32V_m40C) corners in the
       functional mode. The kit's fast view of the SRAM macros is characterised at
       -55 C, and the fast Liberty is built with it.
   * - netlist
     - Verilog of the routed block, with scan stitched and the SRAMs as macro instances
   * - SPEF
     - Extracted parasitics, with maximum RC for the slow corner and minimum RC for
       the fast corner
   * - SDC
     - One per mode, ``flow/btx_func.sdc`` and ``flow/btx_shift.sdc``
