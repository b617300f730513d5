Run r18: release 1.1 timed at 128 MHz, and the first 7.8125 ns flow
====================================================================

We first timed run r17's routed design (release 1.1) with ``flow/btx128_func.sdc``,
sign-off's slow-corner SPEF and propagated clocks, in the functional mode. Every setup
slack falls by the 0.8675 ns that the period loses, and two groups of endpoints fall
below +0.2 ns:

======================================================= ========= ==========================
endpoints                                               slack     start
======================================================= ========= ==========================
``u_desc_queue/work_hi_q`` (32)                         -0.24     ``shadow_seed[1]``
``u_sym_buffer/gen_bank[*].bank_capture_q`` (96)        +0.04     512x32 ``A_DOUT``
``u_desc_queue/shadow_duration``                        +0.71
``u_shaper/sym_strobe``, ``u_ramp_gain/level_q``        +0.76
``u_shaper/restart_copy_q[9]`` (restart, worst copy)    +1.85     ``u_slot_timer/tref_load_q``
DAC outputs                                             +1.16
======================================================= ========= ==========================

The seed step's path runs 33 alternating ``nor2``/``nand2`` stages from ``seed_q[1]``
and then the 17-bit decrement into ``work_hi_q[25]``. Synthesis built the setup step's
``seed_q == 0`` from the carry chain of the seed's negate. The RTL now tests the seed
sum for zero in the seed step, from the add's operands, and holds the flag in
``seed_zero_q`` (commit 3ca5ec5, Release notes, RTL freeze). On a synthesis of the new RTL
with ideal clocks, the worst path into ``work_hi_q`` rose from +2.29 to +2.53 ns and
now starts at ``work_hi_q[1]``, the division step. That path kept +0.60 ns on r17's
routed design at 7.8125 ns.

The 512x32 read reaches the capture registers 6.77 ns after the SRAM clock pin. The pin
sat behind nine ``sg13g2_buf_2`` of the balancing step at 2.64 ns, the latest sink of
the tree, against a capture clock of 2.16 ns::

     9    ... 2.64 ^ u_sym_buffer/gen_bank[1].u_bank/clkdelay_cell17366/X (sg13g2_buf_2)
     2    ... 9.41 ^ u_sym_buffer/gen_bank[1].u_bank/u_macro/A_DOUT[23]
                  9.41   data arrival time
                  9.46   data required time
                  0.04   slack (MET)

The balancing step now aims each SRAM clock pin 0.2 ns before the mean of the free
registers (``flow/clock_balance.tcl``).

The restart decision reaches its farthest copy with 1.85 ns to spare, and the copies
reach their loads with 4.56 ns, so the slot timer can stay in the east beside the
descriptor queue (Specification, Placement).

The flow
--------

Run r18 took commit 3ca5ec5 through the flow at 7.8125 ns, with the pin buffers put
at the pins after global placement. Two faults showed:

* 29 AHB inputs met a lone inverter of the synthesized logic, up to 257 um from the
  pin, and the script took that for a pin buffer. The buffers now go in before
  global placement, on the free legal site nearest each pin, held FIRM.
* The tree step's hold repair stopped with RSZ-3009 on ``sym_data[13]``: it tried to
  buffer the port's net, whose only load was the dont_touch pin buffer. The port's
  net is now dont_touch too, and so are the scan inputs' buffers and nets, because
  run r17 had a hold cell between ``scan_in[0]`` and its buffer.

A first start of run r19 at commit 526c24b buffered both clock ports, because before
global placement the clock nets are not yet typed CLOCK, and its synchronizer check
stopped the flow. The clock ports are now taken from the SDC.

On run r19's floorplan the pin buffers sit 13 to 27 um from their pins. The tail is
``sym_data``, 24 pins at a pitch of 1.44 um, which needs three rows of
``sg13g2_buf_4`` (3.84 um wide).
