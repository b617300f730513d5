Runs r32 to r35: layout trials of the three mends
=================================================

Release 3.2 lays out release 3.0's RTL with the spectral inversion folded in and three
faults mended (Release notes, Changes after the freeze). Each of these runs was a clean
``make finish`` or ``make signoff`` of one commit at 8 threads, and each was stopped
once its tree step or a bench finding had shown that the RTL had to change again. None
reached routing, so none has sign-off figures.

========= ======== ======================== ==============================================
run       commit   stopped in               what it decided
========= ======== ======================== ==============================================
r32       d735b53  placement                restart fanout check on its synthesis (below);
                                            stopped when the bench showed the drain mend
                                            short at d = 0
r33       b0ab6de  global route             the gap count's subtraction was the worst
                                            endpoint after the tree
r34       7b43682  global route             stopped for the prefetch change; its tree
                                            step put the symbol banks' pin gate enable
                                            worst
r35       0974eda  synthesis                stopped at once for the pin gate change
========= ======== ======================== ==============================================

Restart fanout
--------------

The check now follows the restart copies' data pins back to every register in their
fan-in. On the synthesized netlist of commit 7c22ddc, the design before the mends,
it fails on the load register alone::

    u_slot_timer/tref_load_q$_DFF_PN0_                           fan-in      187 over
    restart copies 31, fan-in registers 146, most sinks 187, limit 24, 1 over
    restart fanout: FAIL

On r32's synthesis (commit d735b53, sixteen copies of the load register) it passes
with 153 registers in the fan-in (the load copies, the loaded time, the incremented
count, the armed start time and ``restart_allow_q``), at most 12 sinks on a load copy
and 20 on a restart copy. After r33's tree step, with scan stitched and buffers in,
the worst load copy has 13 sinks and the worst restart copy 21. Its bad input, every
sink of the other load copies moved onto copy 0, fails with 94 sinks on r32's
synthesis, and ``make test-restart-fanout`` passed on r33's tree database.

Tree step of r33 and r34
------------------------

The tree step ends with a setup repair at no margin. Its last line at 7.8125 ns, with
placement parasitics::

    r33  final |  0 | 509 | 19 | 0 | 182 | +0.1% |  0.358 | -98.2 |  0.0 | 823 | u_sym_buffer/gap_q\[18\]$_DFF_PN0_/D
    r34  final |  0 | 519 | 14 | 0 | 181 | +0.1% | -1.199 | -104.8 | -3.8 | 680 | u_sym_buffer/gen_bank\[0\].u_bank/u_pin_gate/u_cell/GATE

In r33 the gap count was the difference of the total and burst counts, taken behind
the total's adder, so the drop decision, the adder and a 23-bit subtraction lay in one
cycle. Commit 7b43682 keeps the gap count in its own register, which loads the
total's next value while no burst takes symbols and holds while one does.

In r34 the worst endpoint moved to the enable of a symbol bank's pin-register clock
gate. That enable was the access request, which now runs through the skip count's
comparison and the read credit, and a clock gate's enable must settle before the
gate's early clock. Commit 6e7abe4 opens a bank's gate from registers alone, for a
write to the bank or whenever an unread symbol waits with the read pointer on it.

While r34 routed, the bench's short-drain rounds showed that the prefetch of four
reads left no cycle to spare behind a drain of five or six symbols, and commit
0974eda raised it to six reads with an eight-entry FIFO. r34 was stopped for that
change, and its tree step's figures were read then. r35 built 0974eda and was stopped
in synthesis for the pin gate change, and r36 built commit 6e7abe4.

Not run
-------

No routing, extraction or sign-off on any of these databases. The restart fanout
figures above come from synthesized and placed netlists; the routed figure is run
r36's.
