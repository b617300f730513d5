Run r09: make signoff with unfolded registers and the sizing-only stage pass
============================================================================

``make signoff`` on a clean clone of commit d6789db (8 threads). Its RTL gives every
register one partner in sign-off's RTL comparison (commit b0108df), and its flow has
the sizing-only stage pass at 2.5 ns, the early-register step, a 0.08 ns hold margin
and a separate hold ECO session. The flow took 75 minutes to the ECO's end. We stopped
sign-off during DRC, once routing had failed.

.. image:: img/r09_final.png
   :width: 420

Results
-------

================================= ==================== ====================
figure                            r08                  r09
================================= ==================== ====================
rtl check                         719 registers open   pass, row to remove
setup, slow corner                +0.609               +0.890
hold, fast corner                 -0.0097              +0.047 (after ECO)
stage balance                     17 over              0 over, 1.449 spread
clock skew (sign-off's figure)    not read             0.300
electrical                        pass                 2 slew pins over
routing                           pass                 8,583 Metal2 min-area
power, typical corner             66.6 mW              64.1 mW
synthesized cells                 60,025               59,942
================================= ==================== ====================

The rtl check proved every register and output. Its only failing item was the
pending row that no longer applies::

    FAIL  rtl          6 of 7 items passed, 331 s
            fail pending/*: nothing fails under the pending row btx:rtl: remove the row

Stage balance on sign-off's parasitics passed with 51 ps to spare (gain_stage2 at
1.671 ns, gain_stage1 at 3.119 ns).

Hold after routing
------------------

The flow's own report after routing read a hold miss at an SRAM data input at the
slow corner, where the SRAM's hold time is 0.82 ns and its clock runs through nine
delay cells::

    u_sym_buffer/gen_bank[1].u_bank/din_q[26] -> u_sym_buffer/gen_bank[1].u_bank/u_macro/A_DIN[26]
          0.82    3.28   library hold time
                 -0.09   slack (VIOLATED)

The ECO session read -0.092 ns, put in seven hold buffers and routed 14 changed
nets and 28 nets with unreadable wires (DRT-1010). Hold then passed at sign-off
(+0.047 ns).

Routing and slew
----------------

Every net of the ECO's result had lost the router's min-area patches. A net that
the ECO never touched (``carrier_cos[0]``) had 5 patch rectangles before and none
after::

    fail rules/Min_Area/Metal2: 8583 in .../routing/violations.txt: carrier_cos[0] at 60.570 274.590 um ...
    fail rules/Metal_Spacing/Metal2: 5 in .../routing/violations.txt: net12530 at 1577.368 804.023 um ...

The repair therefore moved into the routing step's own session, where the flow's
antenna rounds already route a few changed nets a second time. The trial below found
the real cause.

Two pins broke the slew limit at the slow corner by 1.3%::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst place13435/A 2.541 ns (at most 2.507)

The net runs 600 um from an xnor2_1 of a branch filter to a buffer and on to its
stage register 1.3 mm away. The flow's extraction read that worst slew 9% under its
limit, because sign-off's slow corner adds 12% of capacitance, so the repair in the
routing session now buffers every pin within 20% of its limit.

Trial r09b and run r10
----------------------

Trial r09b took r09's global-route database through routing again with the repair
in the routing session (the hook ``flow/detail_route_post.tcl``). It read the same
worst hold of -0.092 ns, put in 10 buffers and 7 hold buffers, resized 2 cells and
routed again. The fill step then stopped on an overlap of the two resized cells,
which had been locked (``DPL-0033``), so resized cells are now legalised too. With
that fix r09b reached GDS, and sign-off passed electrical (19 of 19) and hold, but
routing failed again with 8,592 Metal2 min-area faults.

The faults come from the extraction, not from the router. One call of
``extract_parasitics`` on the unmended database re-encoded ``carrier_cos[0]`` and
dropped its patches::

    RCXTEST before 0 33 4 46 7 15 8 5     (paths, points, vias, 5 patch rectangles)
    RCXTEST after  0 1 4 18 9 6 7 15 1 4  (one ordered path, no patch rectangle)

The separate ECO session of r09 extracted too, so the same cause explains its faults.
The repair now extracts a copy in a session of its own. Run r10, a clean
``make signoff`` of commit 39b020d, carried the same flaw and was stopped in
sign-off.

Not run
-------

DRC was stopped unfinished, and the project's scan shift, four-state, TopMetal2,
utilization, restart-fanout and clock-report checks did not run on r09. The record
check failed against r08's figures and was not renewed from this run.
