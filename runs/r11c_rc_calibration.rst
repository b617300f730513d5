Run r11c: wire RC against sign-off's extraction
===============================================

Run r11c ran no flow. It read run r11's final database (``6_final.odb``) with the flow's
extracted wires, with sign-off's and with the flow's estimates, and timed each in OpenSTA
with the functional constraints, both corners in one session as the flow loads them. The
flow's repair at routing read slow-corner slews about 10% under sign-off's, and this run
found the cause and calibrated the flow to it.

Extraction
----------

The flow's ``6_final.spef`` is the nominal reading of the kit's rules, and its body is
exactly sign-off's typical file. Sign-off's slow and fast files carry the same wires, with
only the capacitance unit changed::

    *C_UNIT 1.12 PF        slow_1p08V_125C.spef
    *C_UNIT 0.88 PF        fast_1p32V_m40C.spef
    *R_UNIT 1 OHM          both

On all 71,231 nets the capacitance is exactly 1.12 and 0.88 times the flow's, and the
resistance is the same. ``5_2_route_unmended.spef``, which the routing repair reads, is the
same extraction on the database before that repair (8 nets fewer), and the flow read it
unscaled at both corners. The setup slack was therefore read optimistically at the slow
corner, and the fast corner's data paths were timed 12% heavier than sign-off times them.

====================================== ====== ======= ======= ======= ======= ======
net                                    pins   routed  C flow  C slow  C fast  R flow
                                              (um)    (fF)    (fF)    (fF)    (ohm)
====================================== ====== ======= ======= ======= ======= ======
``u_desc_queue/_1376_``                2      7       1.22    1.36    1.07    83
``y_i[2]``                             9      494     73.19   81.98   64.41   921
``u_sym_buffer/_0445_``                3      731     167.13  187.19  147.08  602
``u_sym_buffer/in_data_q[23]``         6      1049    173.11  193.88  152.34  1381
``clk_sample_trunk17681``              2      492     57.31   64.18   50.43   670
``clknet_1_0_0_clk_sample_trunk17677`` 6      1878    220.19  246.61  193.77  1821
====================================== ====== ======= ======= ======= ======= ======

The slow and fast columns are sign-off's, and the resistance is the same in all three files.

The fix is ``flow/corner_spef.tcl``. ``flow/detail_route_post.tcl`` sources it after the
extraction, and it writes one copy of the SPEF for each corner with the corner's scale in
the C_UNIT line (``BTX_SLOW_CAP_SCALE``, ``BTX_FAST_CAP_SCALE`` in ``flow/config.mk``) and
reads each copy into its corner. A header without ``*C_UNIT 1 PF`` stops the stage. This
was seen once on a copy with ``*C_UNIT 1 FF`` and once on a copy without the line::

    Error: ff.tcl, 1 corner_spef: .../ff.spef has '*C_UNIT 1 FF', expected '*C_UNIT 1 PF'
    Error: none.tcl, 1 corner_spef: no C_UNIT line in the header of .../none.spef

Applied to r11's ``6_final.spef``, the copies match sign-off's files net for net (0 of
71,231 differ) and give sign-off's timing. The path figures compare each endpoint's slack
with sign-off's, over the 1,086 worst setup endpoints and the 900 worst hold endpoints of
sign-off's own reading.

====================================== ================ ================ =============
figure (functional mode)               flow, nominal    flow, scaled     sign-off
====================================== ================ ================ =============
setup, slow corner                     +0.925 ns        +0.898 ns        +0.898 ns
hold, fast corner                      +0.052 ns        +0.055 ns        +0.055 ns
setup slack over sign-off, mean, 95%   +95 ps, +313 ps  0, 0             
hold slack over sign-off, mean, 95%    +12 ps, +39 ps   0, 0             
slew at u_sym_buffer/_1977_/B, slow    2.19 ns          2.45 ns          2.45 ns
====================================== ================ ================ =============

The slew limit at that pin is 2.51 ns, so sign-off passes it with 2.4% to spare, while the
nominal reading showed 13%. On the database before the repair, the scaled reading finds a
slew miss that the nominal one passed::

    nominal    place13435/A    2.51    2.28    0.22 (MET)
    scaled     place13435/A    2.51    2.54   -0.03 (VIOLATED)

Estimates
---------

The estimates at placement, clock tree and global routing took the platform's
``setRC.tcl``, one set of values for both corners. Against sign-off's wires on r11's
database, the placement capacitance is right at the slow corner but 17 to 31% high at the
fast one. The global-route estimate gives Metal5 about half its extracted capacitance,
so long nets come out 27% light at the slow corner. The platform's layer resistance is 1.4
to 5.8 times the extraction's 0.44 ohm/um, and its vias take 2 ohm against the kit's 20.

``flow/set_rc.tcl`` (``LAYER_PARASITICS_FILE``) now sets values for each corner. The layer
values are fitted to the extraction of r11's signal nets over 50 um, the vias take 20 ohm,
and every capacitance is scaled by the corner's factor. Placement has no vias, so its
1.2 ohm/um carries their share on nets of a few hundred microns.

Signal nets of 500 um and more, as estimated over sign-off's figures (772 nets):

========================= ========== ========== ============
estimate                  C, slow    C, fast    R
========================= ========== ========== ============
placement, platform       0.92       1.17       2.39
placement, calibrated     0.93       0.93       1.50
global route, platform    0.73       0.93       1.26
global route, calibrated  1.00       1.00       1.09
========================= ========== ========== ============

The estimates have slack errors of their own, so the endpoint slacks are given as the
mean and rms over sign-off's, on the same endpoints as above:

========================= ================== ==================
estimate                  setup, mean, rms   hold, mean, rms
========================= ================== ==================
placement, platform       -59 ps, 214 ps     +106 ps, 209 ps
placement, calibrated     -6 ps, 191 ps      +37 ps, 74 ps
global route, platform    -123 ps, 272 ps    +68 ps, 107 ps
global route, calibrated  -135 ps, 240 ps    +30 ps, 50 ps
========================= ================== ==================

Not run and open
----------------

- No flow ran with the calibration. Cell count, repair effort and sign-off's figures under
  the new settings are not known, and the placement and routing slew and capacitance
  margins (``SLEW_MARGIN``, ``CAP_MARGIN``, ``BTX_ROUTE_SLEW_MARGIN``) were left as they are.
- The global-route estimate still reads short nets 1.5 times heavier than the extraction,
  and one endpoint (``u_ramp_gain/z_i[7]``) 1.0 ns worse than sign-off, so its worst setup
  slack is +0.24 ns against sign-off's +0.90 ns.
- ORFS's detailed placement step sources the platform's ``setRC.tcl`` directly, so its
  own timing report uses the old values. ``scripts/stage_balance.tcl`` and
  ``scripts/clock_report.tcl`` still use the platform's values when they are given no SPEF.
- The fit is taken from one routed database. The shift mode was not timed.
