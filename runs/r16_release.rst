Run r16: clean sign-off of the release commit
=============================================

Run r16 is ``make signoff RELEASE=1`` from a clean checkout of commit da245b5 (r14's flow
with the record renewed from r14), at 8 threads, from an empty build folder. Its sign-off
run held the release bars::

    signoff run signoff/btx.toml --release -j 8
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS btx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock is not applicable in that checkout, which has no locked copy beside it. The
release run of the same commit on r14's database compared it and passed (30 checks).

Its figures equal r14's: setup +0.633 ns at the slow corner, hold +0.054 ns at the fast
corner, 1,050,247 um2 of cells, 2.664 m of wire, 62.6 mW on the workload, 0.09% IR drop.
The placement and tree databases are bit-identical to r14's.

This record, like those of 1.0 before it, held no path excerpts. The worst functional
setup path at the slow corner is the descriptor queue's seed step, a 32-bit add that
ripples its carry through about 45 gate levels. ``make path-excerpts`` read it later
from r16's sign-off reports::

    Startpoint: u_desc_queue/shadow_seed[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_sample)
    Endpoint: u_desc_queue/work_hi_q[25]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_sample)
    Path Group: clk_sample
    ...
                                           9.6920   data arrival time
    ...
                                          10.3245   data required time
                                           0.6325   slack (MET)

The worst hold path at the fast corner is ``u_desc_queue/word0_q[55]`` to
``word1_q[53]`` at +0.054 ns, in both modes.

Sign-off notes that bear on the result:

- In a release of over 10,000 cells the kit's extra DRC rules are not run. r14's run,
  without the release bars, ran them and found nothing.
- The SRAMs are black boxes in LVS and DRC, and density was not checked.
- The kit's RC rules are nominal, and the corners take 1.12 and 0.88 times their
  capacitance.
