Run r28: release candidate
==========================

Run r28 was a clean ``make signoff`` of commit 1ba9367 from an empty build folder at
8 threads: the gated RTL with the symbol banks' 24-bit data registers, the leaf rule,
the tree without dummy loads and the SRAM lead set on the routed tree. Synthesis gave
60,074 cells, global routing no overflow and the router no DRC.

On the routed tree the SRAM lead script took one delay cell each from banks 1 and 3::

    macro_lead: clk_sample free registers 3523, mean 2.127 ns, SRAM target 1.927 ns
    macro_lead: u_sym_buffer/gen_bank[1].u_bank/u_macro/A_CLK arrival 2.029 ns, target 1.927 ns, 1 of 6 delay cells removed, about 1.897 ns after, late
    macro_lead: u_sym_buffer/gen_bank[2].u_bank/u_macro/A_CLK arrival 1.992 ns, target 1.927 ns, 0 of 6 delay cells removed, about 1.992 ns after, late, no delay cell to remove
    macro_lead: u_sym_buffer/gen_bank[3].u_bank/u_macro/A_CLK arrival 2.078 ns, target 1.927 ns, 1 of 6 delay cells removed, about 1.949 ns after, late
    detail_route_post: 2 SRAM clock delay cells removed

For bank 2 the script kept its chain whole, because the input of its first delay cell
lay farther from the aim than the pin itself. The line's last words then read "no
delay cell to remove", which is misleading for this case.

Sign-off
--------

Both grades passed every check but two. The record failed as expected, because the
power and slack moved, and the clocks check failed on one clock pin at the typical
corner::

    fail slew/func/typ_1p20V_25C: 172.35 ps (at most 150), u_sym_buffer/gen_bank[2].bank_capture_q[16]$_DFF_P_/CLK; 1 of 6932 pins over

The tree builder had hung that register directly on a branch net, beside three leaf
buffers, 390 um from the net's sg13g2_buf_8 on a net of 662 um. On r28's tree 21
registers sat on such nets. ``flow/post_cts.tcl`` now gives each such register a
sg13g2_buf_4 leaf of its own (commit 356049b), which run r29 builds on r28's placement.

Everything else passed at both grades, the rtl check among them (6 of 6, every
compare point proved), the bench, coverage, the gate-level runs (24 of 24), the
mutants (15 of 20 control, 30 of 30 across the modules, survivors 100, 102, 103, 108
and 109) and the power goals::

    115.2 MHz: power_mw=48.993 setup_slack_ns=1.2587 hold_slack_ns=0.050072
    128 MHz:   power_mw=54.328 setup_slack_ns=0.39124 hold_slack_ns=0.050072

The worst setup path at 7.8125 ns is again an SRAM read, now bank 0's (+0.391 ns),
against bank 3's +0.180 ns in release 2.1. The project's clock report gave
``clk_sample`` 2.019 to 2.419 ns with a skew of 0.400 ns at the slow corner, and the
stage balance passed with its worst stage at +2.058 ns at 8.68 ns.

The record was renewed from this run (``signoff run ... --record`` with the figure
checks of both grades, commit 31a69bb).

Second mutant draw
------------------

``signoff run --only mutants --seed 2`` on this commit's RTL, at both grades: 28 of 30
across the modules (one proved equivalent, two set aside by rule) and 20 of 20 in
control logic. The survivors are 3 and 6, as in release 2.1. The draw changed with
the RTL. Two of its mutants were set aside by rule, a new gate's test enable inverted
(12) and a symbol bank's read register stuck at 1 (14), and the one proved equivalent
is a constant bit of the mixer (5).

Not run and open
----------------

- The project's checks after sign-off ran on this layout, but the layout is not the
  release; run r29 replaces its tree and everything after it.
