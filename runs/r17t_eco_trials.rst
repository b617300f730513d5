Run r17t: input buffer ECO trials on the release 1.0 layout
============================================================

The trials took run r16's routed database (release 1.0) through the ECO stage, one
change at a time, at 6 threads. Each routed the same 57 inputs, those over 20 fF at the
slow corner: ``tref_time[47:0]``, ``tref_load``, ``test_mode``, ``scan_en``, both resets
and ``ahb_hwdata[3:0]``. The first trial counted the constraints' 10 fF external load
into each pin and found 73 inputs, so that load is now taken off before the query.

Routing
-------

The router starts on the saved routed database in a session of its own. DRT-1010,
which stopped the ECO session of run r08t, comes from extraction in the same session:
a probe that read r17's routed database, ran ``extract_parasitics`` and then
``detailed_route`` stopped at the first iteration on 29 such wires::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.57, 104.07) end=(15.93, 104.49), layer Metal3 on net scan_out_6_buffered
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(105.21, 0.75) end=(104.73, 1.17), layer Metal2 on net dac_i[10]

Extraction re-encodes every wire it reads (the r09 record), so the stage reads
sign-off's scale of the routed design's SPEF instead and never extracts. Without it, a
plain ``detailed_route`` in the stage's own session routed the 114 changed nets in
four iterations with no violation. The ECO comparison
then found 97 other signal nets and 31 clock nets rewired: the two clock roots, every
trunk net of both clocks and a few nets below the trunks. The router reworks neighbours
while it clears the new wires' violations. Why it rewrote every trunk net, all of
which carry the double-width rule, was not found.

Holding every other net as special wiring, with boxes built from its own wire, kept
the router off them, but it met three further faults:

* Started from the database, the router ran on one thread until ``set_thread_count``
  was given in its Tcl interpreter, and ``openroad -python`` needs that interpreter,
  which the flow's ``-no_init`` leaves out.
* With the guides that global routing gave the new nets, 82 shorts and spacing faults
  against held wires remained on Metal3 after three iterations, and the fourth had not
  finished after five minutes. The flow's layer adjustments in the ECO session changed
  nothing (648, 111 and 82 violations again). The buffered nets now take the guides of
  their port's net, whose wire had left that corridor free, plus a block of gcells on
  every layer from the pin to one gcell past the buffer. Violations then fell from 18
  to none in four iterations, and 72 of the 78 mm of new wire lie on Metal5, as the
  old ``tref_time`` wires did.
* Started from the database, the router then crashed writing its result back::

      2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
      3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

  The held nets' pins get no access point. Pin access run beforehand with
  ``-no_pin_access`` in the route gave 634 violations in the first iteration and was
  stopped.

The stage now routes on a copy read from DEF, holds every unchanged net there, and
writes only the changed nets' new wires into the database, decoded from the copy and
encoded again. That trial routed with 18, 13, 11 and then no violations in about two
minutes, and the ECO comparison passed::

    instances kept 71736, new 57 (sg13g2_buf_4 57), removed 0
    fill cells before 100264, after 100207 (... sg13g2_fill_8 53336 to 53279)
    nets before 70490, after 70547: connectivity changed 57, new 57, removed 0, on new instances 114
    nets rewired 57, of them allowed 57
    clock nets 1655 from clk_sample, clk_fabric, 6965 register and macro clock pins, ...
    eco-compare: PASS, 71736 instances kept, 57 new, 114 nets changed, 57 rewired, 1655 clock nets unchanged

Each buffer took the place of one sg13g2_fill_8. The buffers sit 13.8 to 28.6 um from
their pins, the farthest at ``ahb_hwdata[0]``, where the first rows are full of logic.
The resizer changed no buffer and added no repeater.

Sign-off
--------

A sign-off run without the release bars on the trial's database passed 29 checks,
among them DRC with the kit's extra rules (which the release bars leave out), LVS,
gate-level runs, timing and the record, whose figures stayed within its tolerance::

    PASS  drc          3 of 3 items passed, 1658 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=1.0511e+06 wire_length_um=2.6646e+06 power_mw=62.617 period_ns=8.68
             setup_slack_ns=0.63248 hold_slack_ns=0.053862 ...
    SIGNOFF FAIL btx (not signed off): 29 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults

The frozen check failed only on its exception for fill cells, which matched no change
because that check does not count fill. With the exception dropped it passed its seven
items alone, with 57 cells added, none moved or removed, and 114 nets rerouted.

The hand-off views built from the trial passed their check, with every input under
the bar::

    Input pin load by the slow Liberty view, bar 0.020 pF
      147 inputs, heaviest clk_sample 0.0191 pF, 0 over the bar

``make input-paths`` timed the 57 inputs on sign-off's parasitics: worst setup
+3.783 ns (functional mode, ``tref_load``) and worst hold +0.146 ns (``tref_time[2]``).
