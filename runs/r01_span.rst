Run r01: cell count by span
===========================

We synthesized the full RTL with the project's flow settings (ORFS synthesis,
``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``, hierarchical mapping) at three spans
to set ``SPAN``. Commands were ``make synth`` with ``VERILOG_TOP_PARAMS="SPAN 6"``
and ``"SPAN 10"``, and the plain run for span 8, on the RTL of commit e1ca17b plus the
sample-side control of 2647d37.

===== ================= ================= ==========================
span  synthesized cells cell area (um2)   placed instances
===== ================= ================= ==========================
6     60,241            1,236,410         68,492 (run r02)
8     65,469            1,290,994         73,827 (trial placement)
10    71,019            1,346,264         not placed
===== ================= ================= ==========================

The areas include the five SRAMs (about 412,000 um2). The shaper takes 37,700 cells
at span 8, of which the eight constant-coefficient branch filters are 25,500. The
rest of the block (NCO, ramp and gain, mixer, queue with its dividers, buffer,
control and bus side) is about 28,000 cells and does not depend on the span.

No allowed span comes near the planned 33,000 cells. IHP SG13G2 has no full-adder
or compound arithmetic cells, so every carry-save level maps to XOR, NAND and AOI
gates, about twice the count of a library with adders. We chose ``SPAN = 6``, the
span nearest the plan, which also leaves the most routing room. The locked limits
give ``cells = 66000``, which is not the requirements' figure of about 33,000; the
size check allows 1.5 times the locked figure, so it passes at every span.
