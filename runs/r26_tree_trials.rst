Run r26: leaf rule, dummy loads and the SRAM lead
=================================================

Run r25's tree put sg13g2_buf_4 at every leaf. On its placement estimates the burst
control's gated branches arrived 0.27 ns after the free registers and the latest sink
reached 2.828 ns at the slow corner, over the 2.7 ns cap. Each of those branches hangs
on a leaf that the tree builder also gives to a gate's clock pin, and such a leaf net
runs 475 to 1,275 um (``clkbuf_leaf_12`` drove 211 fF with a 0.33 ns slew through a
sg13g2_buf_4). Run r26 repeated r25 with one change in ``flow/post_cts.tcl`` (commit
3369075): a leaf that drives a gate or a macro, or whose net spans more than 150 um,
keeps sg13g2_buf_8. The rule kept 17 of 575 leaves.

Two trials were run beside it, and r26 itself was stopped in detailed routing once
both had answered, because the next run took both changes.

Tree at the clock tree step
---------------------------

Slow corner, functional mode at 7.8125 ns, placement estimates (``make clock-report``
on each ``4_cts.odb``):

============================== =========== =========== =========== ==========
tree                           min (ns)    max (ns)    mean (ns)   skew (ns)
============================== =========== =========== =========== ==========
r23, release 2.1               2.300       2.690       2.556       0.390
r25, every leaf sg13g2_buf_4   2.308       2.828       2.531       0.519
r26, leaf rule                 2.308       2.721       2.526       0.413
r26t, leaf rule, no dummy load 2.307       2.715       2.521       0.408
============================== =========== =========== =========== ==========

On r25's routed and extracted layout the same branches made the latest sink
(``u_burst_ctrl/armed_freq[11]``, 2.612 ns) and the skew 0.564 ns. With the rule the
latest sink is a free register of the symbol buffer, and the gated branches that r25
had late fall back among the free registers (``u_burst_ctrl/u_armed_gate_carrier``
2.517 ns mean against the free registers' 2.404 ns, from 2.673 ns).

Dummy loads (r26t)
------------------

The tree builder adds load cells to even out its leaves. In release 2.1 there were
417 of them (``clkload*``, sg13g2_buf_8 and inverters with open outputs), drawing
0.98 mW at 115.2 MHz (run r24). Trial r26t ran the tree step again on r26's placement
with ``-dont_use_dummy_load`` added to the tree builder's arguments, in a scratch work
folder at 4 threads. The tree has the same 1,640 buffers and no load cell (r26: 408),
and the table above shows 5 ps less skew and insertion. The change is in commit
13efe41.

SRAM lead on the routed tree (r26l)
-----------------------------------

``flow/macro_lead.tcl`` (commit 0db1120) measures each SRAM clock pin on the routed,
extracted design and hands the delay cells that a late pin should give up to the mend
block of ``flow/detail_route_post.tcl``. It was tried on release 2.1's own database:
run r23's results up to global routing were copied to a scratch work folder and the
detailed-routing step ran again at 4 threads (42 minutes, 527 s of it in the mend
block). The script's lines::

    macro_lead: clk_sample free registers 5334, mean 2.245 ns, SRAM target 2.045 ns
    macro_lead: u_desc_queue/u_desc_sram/u_macro/A_CLK arrival 2.082 ns, target 2.045 ns, 0 of 7 delay cells removed, about 2.082 ns after
    macro_lead: u_sym_buffer/gen_bank[0].u_bank/u_macro/A_CLK arrival 2.116 ns, target 2.045 ns, 1 of 7 delay cells removed, about 1.983 ns after, late
    macro_lead: u_sym_buffer/gen_bank[1].u_bank/u_macro/A_CLK arrival 2.189 ns, target 2.045 ns, 1 of 7 delay cells removed, about 2.029 ns after, late
    macro_lead: u_sym_buffer/gen_bank[2].u_bank/u_macro/A_CLK arrival 2.131 ns, target 2.045 ns, 1 of 7 delay cells removed, about 1.996 ns after, late
    macro_lead: u_sym_buffer/gen_bank[3].u_bank/u_macro/A_CLK arrival 2.376 ns, target 2.045 ns, 2 of 7 delay cells removed, about 2.091 ns after, late
    detail_route_post: 5 SRAM clock delay cells removed

Measured afterwards with ``scripts/clock_report.tcl`` on an extraction of each routed
database (slow corner, capacitance x1.12, late arrival), against the mean of all
``clk_sample`` sinks, 2.363 ns in both:

========== ========================== ==========================
SRAM       r23 arrival, lead (ns)     r26l arrival, lead (ns)
========== ========================== ==========================
descriptor 2.186, +0.177              2.186, +0.177
bank 0     2.229, +0.134              2.091, +0.272
bank 1     2.299, +0.064              2.145, +0.217
bank 2     2.244, +0.118              2.116, +0.247
bank 3     2.495, -0.132              2.198, +0.164
========== ========================== ==========================

The worst setup slack at 7.8125 ns rose from +0.180 ns (bank 3's read) to +0.351 ns,
hold stayed at +0.060 ns at the fast corner, the skew rose from 0.318 to 0.386 ns at
the slow corner and the latest sink fell to 2.477 ns. The router ended with no DRC and
no antenna violation. The r23 column doubles as the bad input: without the script the
lead of bank 3 is lost, and the script finds it.

Not run and open
----------------

- r26 was stopped in detailed routing and has no sign-off. r26t stopped after the
  tree step. r26l was not extracted after its final step, nor signed off, and its
  shift mode was not timed.
- One sg13g2_buf_2 with its wire is 0.13 to 0.16 ns, against the 0.1 ns step that the
  script assumes, so banks 0 to 2 came out up to 0.07 ns earlier than aimed.
- The mend block runs when only the lead changed, but on r23's database hold needed
  mending as well, so that case ran only as a condition in the code.
- A late SRAM pin with no delay cell left is reported and does not stop the flow.
- Run r27 (commit 13efe41) was stopped during placement when run r25's rtl check
  failed, and has no record beyond this line.
