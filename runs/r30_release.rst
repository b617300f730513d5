Run r30: release 3.0 rebuilt from a clean checkout
==================================================

Run r29 signed off release 3.0 on run r28's synthesis, floorplan and placement. Run r30
is the clean rebuild that r29 left out: a fresh clone of commit dcb0c9b, whose RTL,
constraints, flow and sign-off configurations are the release commit 1ee9d3c's (the
commits between them change only ``runs/``, ``doc/`` and the README), with ``build/``
an empty folder, and ``make signoff RELEASE=1 NUM_CORES=8``. It took 93 minutes: 46
for the flow from synthesis to GDS, 30 for the two sign-off runs side by side, and 17
for the project checks.

Sign-off
--------

::

    SIGNOFF PASS btx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS btx128: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs held the release bars, the lock check included, and both power goals
(49.091 mW against 53.2 mW, 54.436 mW against 59.0 mW). The record check passed
against the committed ``runs/signoff.csv`` (19 of 19 at each grade), so the record was
not renewed. ``make signoff`` ended with status 0: every project check passed, from the
seed zero proof to the hand-off views and their check.

Comparison with run r29
-----------------------

================================== ==================================================
item                               r30 against r29
================================== ==================================================
``1_2_yosys.v``, ``3_place.odb``   byte-identical (and to run r28's)
``4_cts.odb``, ``5_route.odb``     byte-identical
``6_final.def``, ``.odb``, ``.v``  byte-identical
``6_final.gds``                    equal once its 278 BGNLIB and BGNSTR dates are zeroed
sign-off figures                   93 of 94 equal at each grade; only the bench's
                                   simulation time differs (4.66 against 5.24 s at
                                   115.2 MHz, 4.33 against 5.29 s at 128 MHz)
project check reports              the 62 text reports in ``build/checks`` equal
hand-off LEF and Liberty views     byte-identical
================================== ==================================================

The figures in the README therefore stand as they were: setup +1.325 ns at 115.2 MHz
and +0.457 ns at 128 MHz, hold +0.050 ns, 49.09 and 54.44 mW, ``clk_sample`` insertion
1.99 to 2.40 ns, stage spread 1.384 ns, restart fanout 21. The mutants caught 15 of 20
control mutants and 30 of 30 across the modules at each grade, with the same five
survivors (100, 102, 103, 108, 109).

The routed database of this run is the start of release 3.1's ECO.

Not run
-------

- The kit's extra DRC rules, which the release bars leave out above 10,000 cells. r30's
  GDS equals r29's, on which a separate ``--only drc`` without the bars ran all 862
  rules and passed.
- No second mutant draw (``--seed 2``); the RTL and bench are r29's, whose second draw
  caught 28 of 30.
