Run r31t: release 3.1 ECO trials on release 3.0's database
==========================================================

The trials ran the release 3.1 ECO stage on the routed database of run r30 (release
3.0, byte-identical to run r29's), with the RTL patch ``eco/invert_rtl.patch``. The
logic and placement half ran in a clone of the project at 4 threads (``make
eco-frozen``, which runs ``eco-synth`` and ``eco-place``); the routing half was tried
at 3 threads in its own work folder. Nothing was signed off under
``signoff/btx_eco.toml`` or ``signoff/btx128_eco.toml``.

Changes found
-------------

``eco/eco_place.py`` first held the routed database to release 3.0's synthesis at
every endpoint, then compared the patched synthesis with it::

    eco_place: the routed database matches release 3.0's synthesis at all 14964 endpoints
    eco_place: 8 endpoints that random patterns leave at one value went to the SAT solver, 0 of them differ
    eco_place: 28 endpoints changed, 19 new registers, 0 registers gone
    eco_place: 29 endpoints take one new cell of database nets, 0 gates copied from the patched synthesis, 1 of its nets reuse database nets

The 28 changed endpoints are the DAC output registers. The patched synthesis folds
the exchange into 77 new gates in front of them (sg13g2_a21oi_1 and sg13g2_o21ai_1
pairs), which would have left release 3.0's 59 gates there without loads. The stage
instead gives each register one sg13g2_mux2_1 of the old in-phase and quadrature
input nets, selected by ``u_mixer/invert_q[2]``, and the active flag one mux2 from
restart copy 4, so no gate of release 3.0 is left driving nothing.

=============================================== ====================================
item                                            r31t
=============================================== ====================================
patch as synthesized (changed cones)            99 cells, 19 of them flops
whole netlist, patched against 3.0              +37 cells (60,116 against 60,079)
cells added                                     52: 19 sg13g2_sdfrbpq_1, 29 mux2,
                                                2 tie cells, 2 delay cells
release 3.0 cells moved or removed              0
fill cells removed                              173
scan chains touched                             0 to 6, 19 links
clock sinks added                               19, on 15 leaf nets
nets changed or created                         127, 15 of them clock leaves
=============================================== ====================================

The new and changed paths were timed on release 3.0's extracted wires with the new
nets estimated. Two scan links under 0.05 ns of hold took a delay cell each.

=============================== ======================= ======================================
path group                      worst                   path
=============================== ======================= ======================================
new, setup, 7.8125 ns           +4.583 ns               reset recovery into ``u_ramp_gain/invert_q[8]``
changed, setup, 7.8125 ns       +1.858 ns (3.0: +1.776) ``u_shaper/phase_q[7]`` to ``sym_strobe``
new, hold, fast                 +0.090 ns               ``armed_invert_q`` to a scan input
changed, hold, fast             +0.083 ns (3.0: +0.112) ``read_capture_q[16]`` to ``word2_q[16]``
=============================== ======================= ======================================

The stage gave the same report with release 3.0's sign-off parasitics and with the
flow's own extraction scaled per corner (``make eco-spef``), which it now reads so
that it need not wait for release 3.0's sign-off. ``make eco-frozen`` wrote the
frozen table from the report and found it equal to the committed
``signoff/eco_frozen.toml``. Sign-off's equiv, rtl and frozen checks passed on the
placed database, before routing, with the 19 new flops under ``except`` (the frozen
check names each as an added clock sink), 52 cells added and none moved.

Routing
-------

The routing half reads the placed database in a scratch session from DEF, holds the
70,903 other nets as special wiring with their own shapes, routes the 127 changed
nets and splices only their wiring back. On a stand-in of 3 cells and 9 nets near the
DAC registers it routed clean in three iterations, and the held-wire comparison
passed. On the real change it took these steps:

- The first attempt left 11 to 13 violations after 46 iterations, Metal2 spacing
  between new wires and held wires at pins (``eco_16`` against
  ``net16228`` at the DAC registers, for example) and one short at
  ``read_capture_q[16]``. New cells whose pins lay under held Metal2 had been moved
  to the nearest clear sites (the mux2 ``u_mixer/eco_1``, for example, by about 17 um).
- The stage now judges a new cell's pins by the router's own access points against
  the narrowest Via1 landing, searches 250 sites and 12 rows for a clear place, moves
  a new cell beside a violation left after routing and routes its nets again, and
  stops the router after 8 iterations (about two minutes each). With it, 22 new cells
  moved 0.5 to 28 um off held wiring, and 13 violations stayed after 8 iterations (11
  after 52 in a longer trial), all at release 3.0 pins whose nets the ECO changed.
  Those pins belong to release 3.0's cells, which stay where they are, so moving new
  cells does not clear them, and the held wiring beside such a pin leaves the
  router no room. One trial with pin guides rose to 328 violations (307
  of them Metal2 minimum area on the changed nets' short patches), and one spent 31
  minutes in a single iteration on one core and was stopped.
- Sign-off's routing check found only the short among those markers. The router
  extends a special wiring box along its length by half its width, so held wire
  ends stood 0.1 um further out to the router than to sign-off's check, and 11 of
  the 13 markers were such ends. With every held segment and patch shortened by
  half its width at each end (``eco/wires.py``), the placed database routed clean
  in six iterations (382, 116, 98, 2, 2 and 0 violations), the antenna round put two
  diodes on one net and routed clean again: 127 nets, 20,344.6 um of wire and 1,655
  vias. A scratch configuration without the ``except`` list passed sign-off's
  placement, antenna and routing checks on a routed copy, and its frozen check
  failed only on the 19 new flops as added clock sinks, which are the entries of
  ``signoff/eco_frozen.toml``.

The whole routing stage then finished on that placed database: fill (74 fill cells
removed for routing, 164 added), the flow's final report and GDS steps, and the
held-wire comparison::

    held wires against build/eco/place/eco_placed.odb                      PASS, 70947 signal and 2 special nets compared, 0 changed
    held wires against build/flow/results/ihp-sg13g2/btx/base/6_final.odb  PASS, 70947 signal and 2 special nets compared, 0 changed

``signoff run signoff/btx_eco.toml --only frozen,goals,placement,antenna`` on that
ECO database, with the committed ``signoff/eco_frozen.toml``::

    PASS  placement    3 of 3 items passed, 25 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  frozen       6 of 6 items passed, 87 s
            note: clock_tree: frozen.except allows 19 changes

========================== ========= ==========
figure                     r31t      goal
========================== ========= ==========
``cells_moved``            0         0
``cells_added``            52        198
``cells_removed``          0
``nets_rerouted``          127       127
utilization                58.19%    (3.0: 58.12%)
========================== ========= ==========

The goals check could not finish in that run, because the power and bench goals need
checks that the run left out.

Not run
-------

- The full sign-off of the ECO database under ``signoff/btx_eco.toml`` and
  ``signoff/btx128_eco.toml`` (bench, gate-level runs, equiv, rtl, timing, power,
  IR, DRC, LVS), the project checks on it (scan shift, four-state, restart fanout,
  stage balance, clock report, hand-off views), and its power. The database was
  built in a work folder of its own by the stages as landed, not by ``make eco`` in
  one run.
- The pre-route timing above is an estimate for the new nets.
