Burst transmit engine specification
===================================

The engine turns queued burst descriptors and a stream of mapped symbols into one
14-bit complex sample per sample clock for the return-link DAC of a VSAT modulator.
A host writes descriptors over AHB-Lite. Each descriptor names a start time on the
network clock, a symbol rate, a carrier frequency with a Doppler rate, a gain and a
ramp length. When the time counter reaches a start time, the datapath restarts and
sends the burst's symbols through a root-raised-cosine interpolator, a ramp and gain
stage and a complex mixer. The block is flat, named ``btx``, on IHP SG13G2. One
layout serves two grades, with the sample clock at 115.2 MHz or at 128 MHz.

The targets come from the Requirements (Targets). The registers, the ports and the
outcome of colliding requests are given in the Interface document.

Clocks and domains
------------------

============== ===================== =============================================================
clock          period                contents
============== ===================== =============================================================
``clk_sample`` 8.68 ns or 7.8125 ns  queue, symbol buffer, slot timer, burst control, datapath
``clk_fabric`` 20.0 ns               AHB-Lite slave, registers, staging, fabric half of crossings
============== ===================== =============================================================

The two clocks are asynchronous. In the shift mode both run at 40 ns.

Grades
~~~~~~

The block has two grades, which differ only in the period of ``clk_sample``: 8.68 ns
(115.2 MHz) and 7.8125 ns (128 MHz). One layout is closed at 7.8125 ns and signed off
twice, under the configuration ``btx`` with ``flow/btx_func.sdc`` and under ``btx128``
with ``flow/btx128_func.sdc``. Both files set the period and source
``flow/btx_common.sdc``. The fabric clock and the shift mode are the same in both
grades. Every other limit stays as it is, in ns (port budgets, uncertainty, insertion
delay and skew) or in cycles (burst latency).

Every start time, duration, rate and frequency in this specification counts in periods
of the grade's sample clock, and Fs is the grade's sample rate. The function is the
same in both grades in these units. The rate word range of 2**26 to 2**30 (Phase and
symbol strobe) carries 1.8 to 28.8 Msymbol/s at 115.2 MHz and 2.0 to 32 Msymbol/s at
128 MHz, so software programs each grade in its own units.

Datapath
--------

Overview
~~~~~~~~

The sample index n counts samples of the active burst from 0. The datapath is one
pipeline of fixed latency. Sample n of each burst reaches the DAC port 18 + n clocks
after the burst's match cycle. The pipeline holds the tail of one burst and the head
of the next at the same time. Each burst parameter used after the restart stage is
loaded at the stage that uses it, by a delayed copy of the restart pulse.

All word lengths are two's complement unless marked unsigned. A value written Qa.b
has a sign bit included in a and b fraction bits. Each requantization rounds half
up and saturates:

* ``round(x, k)`` is ``(x + 2**(k-1)) >> k`` with an arithmetic shift, for k >= 1.
* ``sat(x, w)`` clamps x to the range of a w-bit signed word, ``satu(x, w)`` to w-bit unsigned.

Phase and symbol strobe
~~~~~~~~~~~~~~~~~~~~~~~

The symbol-rate word R (32 bits, unsigned) is the symbol rate as a fraction of the
sample rate times 2**32. It must lie in 2**26 to 2**30 (Fs/64 to Fs/4). The start
fraction f is a 16-bit unsigned fraction of a sample.

The interpolator phase p is a 32-bit unsigned accumulator:

* p(0) = seed, where seed = (-(R + round(f * R, 16))) mod 2**32.
* p(n) = (p(n-1) + R) mod 2**32 for n >= 1, and the carry out of that sum is the symbol strobe c(n). c(0) = 0.
* The interpolation fraction is mu(n) = p(n) >> 16, unsigned Q0.16.

With this seed, symbol 0 enters exactly 1 + f samples after the restart. A fraction
of 0 gives the first strobe at n = 1 with mu = 0, and a fraction of 2**-16 gives it
at n = 2. Strobe j (counted from 1) falls at sample
n(j) = ceil((j * 2**32 - seed) / R).

History
~~~~~~~

The history holds ``SPAN`` symbols, newest first, for I and Q apart. It is all zero
at n = 0. At each strobe the next symbol enters at position 0 and the oldest leaves.
Strobes 1 to L take the burst's L symbols from the symbol buffer. Later strobes take
zero while the tail drains. A strobe that finds no symbol in the buffer, or finds the
discard count of the gap ahead of the burst not yet zero, takes zero and counts an
underrun (see Symbol accounting). The strobe of sample n finds a symbol that was
transferred at ``clk_sample`` edge M + n - 7 or earlier, where M is the match cycle.

Pulse shaper
~~~~~~~~~~~~

The pulse is a root-raised-cosine with roll-off 0.20, made causal by a delay of
SPAN/2 symbols and truncated to SPAN symbols. h is the root-raised-cosine of unit
energy at a symbol period of 1, so h(0) = 1 - 0.2 + 0.8/pi, before the 0.5625 scale.
Each unit segment k (0 to SPAN-1) of its support is a cubic in mu,
h(k + mu) = c0[k] + c1[k] mu + c2[k] mu**2 + c3[k] mu**3, fitted by least squares on
mu = i/200 for i = 0 to 200, with the formula's limit at t = +-1.25. The pulse is scaled by 0.5625,
which keeps the sum of absolute taps near 1 at each span. The coefficients are
quantized to Q2.14 in 16 bits as C_m[k] = round(0.5625 * c_m[k] * 2**14). The model
generates them for each span from 6 to 10 (``model/btx_tables.py``).

Symbols are Q1.11 in 12 bits. Each branch filter m (0 to 3) forms an exact sum and
requantizes it to Q3.15 in 18 bits:

    v_m = sat(round(sum_k C_m[k] * x[k], 10), 18)

where x[k] is the history symbol at position k. Horner's rule in mu follows:

    a3 = v3
    a2 = sat(round(a3 * mu, 16) + v2, 18)
    a1 = sat(round(a2 * mu, 16) + v1, 18)
    y  = sat(round(a1 * mu, 16) + v0, 16)

The shaper output y is Q1.15 in 16 bits, for I and Q alike.

Ramp and gain
~~~~~~~~~~~~~

The burst has a duration of N samples, from n = 0 to the sample before the strobe
that would shift in the (L + SPAN)-th entry, which is when the last symbol leaves
the history:

    N = ceil(((L + SPAN) * 2**32 - seed) / R)

The ramp length K (8 bits, unsigned) is in samples, and K = 0 means no ramp. For
K >= 1 the ramp step is S = round(2**24 / K) (unsigned, at most 2**24). The ramp
factor of sample n is the lesser of an up factor and a down factor:

    index(j) = min(128, round((2j + 1) * S, 18))
    r_up(n)  = T[index(n)]
    r_dn(n)  = T[index(N - 1 - n)]
    r(n)     = min(r_up(n), r_dn(n))        (32768 when K = 0)

T is a table of 129 unsigned Q1.15 entries, T[i] = round(32768 * (1 - cos(pi i / 128)) / 2)
with T[128] = 32768. The burst gain g is unsigned Q1.15 in 16 bits, with 0x8000 as unity.
The ramp path forms the product of ramp and gain in parallel with the shaper:

    rg(n) = satu(round(r(n) * g, 15), 16)
    z(n)  = sat(round(y(n) * rg(n), 15), 16)

NCO
~~~

The carrier frequency word Fc (32 bits, signed) is the carrier offset as a fraction
of the sample rate times 2**32. The Doppler rate D (24 bits, signed) steps a 48-bit
frequency accumulator whose upper 32 bits are the frequency word:

    F(0) = Fc * 2**16,  F(n) = (F(n-1) + D) mod 2**48
    theta(0) = 0,       theta(n) = (theta(n-1) + (F(n-1) >> 16)) mod 2**32

The NCO phase theta is 32 bits, unsigned. Cosine and sine come from a 16-step CORDIC
in rotation mode, which ``cordic`` in ``model/btx_model.py`` follows operation for
operation. The phase is first rounded to 22 bits, in units of 2**-22 turn:

    P = round(theta, 10) mod 2**22

The two upper bits of P (the quadrant q) select the start vector, and the lower 20 bits
are the start angle z(0), which lies in 0 to 90 degrees. The vector x, y is Q2.18 in
20 bits and the residual angle z is 22 bits signed. The start value G is the inverse
of the gain of 16 steps, so the vector ends at unit length:

    G = round(2**18 / prod(sqrt(1 + 2**(-2i)), i = 0..15)) = 159188

== ======= =======
q  x(0)    y(0)
== ======= =======
0  G       0
1  0       G
2  -G      0
3  0       -G
== ======= =======

Step i, for i = 0 to 15, rotates towards z = 0:

    if z(i) >= 0:  x(i+1) = x(i) - round(y(i), i),  y(i+1) = y(i) + round(x(i), i),  z(i+1) = z(i) - A_i
    if z(i) < 0:   x(i+1) = x(i) + round(y(i), i),  y(i+1) = y(i) - round(x(i), i),  z(i+1) = z(i) + A_i

where round(v, 0) = v and the angle constant is A_i = round(atan(2**-i) * 2**22 / (2 pi)),
so A_0 = 2**19 and A_15 = 20. The shifted operand is rounded before its sign is applied,
which matters at exact halves. The outputs are Q1.15 in 16 bits:

    cos(n) = sat(round(x(16), 3), 16),  sin(n) = sat(round(y(16), 3), 16)

The magnitude of x and y stays near 2**18, half the range of 20 bits, so no step
overflows. A phase on an axis ends at exactly 2**18, so the cosine of phase 0
saturates to 32767. The residual angle after 16 steps is below atan(2**-15), and the outputs stay
within 2 LSB of the exact cosine and sine.

The package ``btx_tables_pkg`` holds A_i as ``cordic_angle(i)`` (22 bits, unsigned)
and G as ``cordic_start()``.

Mixer
~~~~~

    dac_i(n) = sat(round(z_i(n) * cos(n) - z_q(n) * sin(n), 17), 14)
    dac_q(n) = sat(round(z_i(n) * sin(n) + z_q(n) * cos(n), 17), 14)

The DAC samples are Q1.13 in 14 bits. ``dac_txen`` is high exactly for the N samples
of each burst. Outside bursts ``dac_i`` and ``dac_q`` are zero.

Spectral inversion
~~~~~~~~~~~~~~~~~~

From release 3.2 bit 16 of descriptor word 3 is INVERT. A burst with INVERT set leaves
with the mixer's two results exchanged, for n = 0 to N - 1:

    dac_i(n) = sat(round(z_i(n) * sin(n) + z_q(n) * cos(n), 17), 14)
    dac_q(n) = sat(round(z_i(n) * cos(n) - z_q(n) * sin(n), 17), 14)

A burst with INVERT clear follows the Mixer's equations and is bit-exact with release
3.0. The rules at the DAC port across bursts, resets and the queue's events are in the
Interface document (DAC port).

The flag takes the path of the other burst parameters as far as the restart, and then
the path of the samples:

* It crosses with the staged descriptor and is written into the queue SRAM with word 3.
* The shadow keeps it beside the tag, and the armed slot takes it with the tag.
* The restart loads it into the active burst's flag in burst control, beside
  ``sample_valid``, where it holds until the next restart.
* A delay line carries it beside ``sample_valid`` through the same delay as the ramp
  and gain's valid line (14 cycles) and the mixer's valid stages up to the exchange,
  so that it reaches the exchange in the same cycle as its sample's valid bit.
* The exchange is a 2:1 selection per bit between the two 14-bit results after the
  mixer's round and saturate, in front of the DAC output registers, driven by the flag
  beside that stage's valid bit.

That is 19 flops and 28 selections. The selection adds no register, so the latency
stays 18 cycles, and every DAC output still comes straight from a register. The DAC
output registers' input paths had over 5 ns of slack at 7.8125 ns in release 3.0 (run
r29), so the extra gate level does not touch the stage spread.

The active flag and its delay line are reset with the sample domain, like the valid
bits beside them, so that no DAC bit depends on an unknown flag after a reset. The
shadow's and the armed slot's bits have no reset, like the tag. None of the flag's
registers carries a stage index in its name, because the stage-balance script would
take such registers for an arithmetic stage of their own. The flag's load at the
restart is one more load on one of burst control's restart copies.

Word lengths and accuracy
~~~~~~~~~~~~~~~~~~~~~~~~~

The accuracy target is an error of the fixed-point datapath, against a
double-precision evaluation of the same cubic pulse, ramp, gain and NCO, at least
66 dB below the rms output, which is an error vector of 0.05%. The rounding to the
14-bit DAC word is part of that error and by itself lies about 76 dB below the rms
output of these signals. ``model/wordlength.py`` computes the error for the
chosen word lengths and for each one shortened by two bits. Its results are in the
table below.

.. include:: wordlength_table.rst

Burst latency
~~~~~~~~~~~~~

The match cycle M is the cycle in which the time counter equals the start time.
The restart registers are high during M and load the datapath at the edge that ends
it. Sample 0 appears at the DAC port in cycle M + 18.

============================================================ ======
section                                                      cycles
============================================================ ======
restart load (history, phase, ramp, NCO, burst parameters)   1
branch filters                                               3
Horner, three multiply and add steps, final round and sat    9
gain                                                         2
mixer                                                        2
DAC output register                                          1
total                                                        18
============================================================ ======

The bound is 20 clocks, which leaves two cycles of margin. The latency does not
depend on rate, fraction, span or the gap between bursts.

Each Horner step takes three cycles: the Booth rows and carry-save levels, the lower
part of the sum, then the upper part with saturation. The gain multiply takes two. The
first forms the Booth rows and carry-save levels and adds the two remaining rows in
4-bit blocks, each once without and once with a carry in. The second selects each
block's sum by the carry from the blocks below and saturates. The ramp path forms the ramp
times gain product in the three cycles before the gain multiply, and the CORDIC
starts from a copy of the rounded phase delayed by one cycle, so that the carrier
meets the gained sample at the mixer.

Descriptors and sequencing
--------------------------

Descriptor format
~~~~~~~~~~~~~~~~~

A descriptor is four 64-bit words, written by the host as eight 32-bit staging
registers (STAGE0 holds bits 31:0 of word 0, STAGE1 bits 63:32 of word 0, and so on).

====== ======= ======== ==================================================
word   bits    field    meaning
====== ======= ======== ==================================================
0      47:0    start    start time, in sample periods, unsigned
0      63:48   frac     start fraction f, unsigned Q0.16
1      31:0    rate     symbol-rate word R, unsigned
1      63:32   freq     carrier frequency word Fc, signed
2      23:0    doppler  Doppler rate D, signed
2      39:24   gain     burst gain g, unsigned Q1.15
2      55:40   length   burst length L in symbols, unsigned
2      63:56   ramp     ramp length K in samples, unsigned
3      15:0    tag      reported in LAST_TAG when the burst starts
3      16      invert   from release 3.2, I and Q exchanged at the DAC port
3      63:17   reserved written as zero, ignored
====== ======= ======== ==================================================

In release 3.0 bit 16 of word 3 is reserved like bits 63:17.

A descriptor is invalid if R is below 2**26 or above 2**30, or if L is zero.

Time counter
~~~~~~~~~~~~

The time counter is 48 bits, unsigned, and counts one per sample clock. Cycle c runs
from rising edge c to edge c + 1. If ``tref_load`` is high at edge c, the counter
holds the ``tref_time`` sampled at that edge during cycle c + 2, and counts on from
there. The counter is 0 in the first cycle after a sample-domain reset. The edge that
releases the reset, which starts that cycle, still ends a cycle in reset, so a
``tref_load`` high at that edge is not taken; one at the next edge is.
A start time is compared with the counter's value in the next cycle, and a load
therefore takes effect on matches from that next cycle on.

Queue, prefetch and arming
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds up to 64 descriptors in the 256x64 SRAM. While the engine is enabled
and the queue is not empty, the head is read into a shadow and its derived values
(seed, duration N, ramp step S, validity) are computed with sequential arithmetic. A
descriptor leaves the queue, and the pop count advances, when it is read into the
shadow. The shadow moves to the armed slot, or leaves without a burst, only when the
armed slot is empty, so descriptors leave in queue order and their discards apply
in stream order. An invalid descriptor leaves the shadow without being armed and
raises only the invalid event, whatever its start time.

The duration N is (L + SPAN) * 2**32 - seed divided by R and rounded up. The upper part
of that numerator is L + SPAN when the seed is zero and L + SPAN - 1 otherwise. The
seed step forms the 32-bit sum a + b + c of R, the upper bits of f * R and the rounding
bit, and the seed is its negation. In the same cycle the step sets ``seed_zero_q`` when
that sum is zero, which holds exactly when a ^ b equals {(a | b)[30:0], c}, so the test
needs no carry chain. The division's setup step, which also negates the sum, reads
``seed_zero_q``. In release 1.1 the setup step tested the sum for zero itself.
Synthesis shared that test with the negation's 32-bit carry chain, and the path was
the worst of that layout at 7.8125 ns (-0.236 ns). Function and cycle count are the
same, and ``make proof-seed-zero`` proves the identity with a SAT solver.

An armed descriptor with start time s is handled in each cycle by the counter's value
t in the next cycle:

* t = s: the descriptor matches. If the active burst will have sent its last sample
  by the end of this cycle, the restart is asserted in the next cycle and the
  descriptor becomes the active burst. Otherwise the descriptor is late.
* t > s: the descriptor is late.
* t < s: it waits.

A burst may therefore start N samples after the previous one, and a start closer
than that is late, whatever the counter was loaded with in between. The overlap is
judged by the active burst's progress and not by time values.

The queue keeps up with back-to-back bursts of at least 64 samples. Each invalid
descriptor between them takes the shadow for up to 64 cycles, as a valid one does. A
shorter burst directly after another can miss its start and be late.

Disabling the engine stops only the taking of new descriptors from the queue head.
The armed descriptor and the active burst go on.

Symbol accounting
~~~~~~~~~~~~~~~~~

The mapper's stream has no burst marker, and the engine keeps symbols aligned to
bursts by counting. A descriptor that leaves without a full burst (late, invalid
or flushed) must have its L symbols discarded from the stream, and an underrun must
have its missing symbols discarded too.

Two discard counts do this. The gap count applies to symbols ahead of the next burst,
and the burst count collects discards that belong behind the active burst's symbols.

* A descriptor that leaves while a burst is still taking symbols adds L to the burst
  count. Otherwise it adds L to the gap count.
* A strobe that finds no symbol, or finds the gap count nonzero, takes zero and adds
  1 to the burst count. The burst's underrun event is raised once per burst.
* When the active burst has taken its last symbol, the burst count moves into the gap count.
* The symbol buffer drops one symbol from its head per cycle while the gap count is
  nonzero and no burst is taking symbols, and decrements the gap count each time.

The buffer reads ahead of the head through three read stages and an 8-entry FIFO,
with up to six reads in the stages and the FIFO. A symbol whose bank the mapper's
write takes is read a cycle later. Symbols that will be dropped are not read: when the
gap count exceeds the symbols ahead of the read pointer (in the read stages, the FIFO
and the head, and those already skipped), the read pointer skips them, up to two a
cycle, and a skip count of up to 15 holds them until their drops are counted. A drop
is taken from the head while the head holds a symbol that the gap count covers, and
from the skip count otherwise. The drain therefore keeps one symbol per cycle whatever
the mapper writes, and the first symbol kept behind a drain of any length is read at
least a cycle before the strobe that takes it, even when a write makes its read wait.

Both counts are 23 bits. The armed descriptor's L is reserved when it is armed, since
it may still leave late. A descriptor waits in the shadow until gap count + burst
count + its own L + the armed descriptor's L + the active burst's symbols not yet
taken fits in 23 bits, which keeps both counts from wrapping. An added length is
applied in the cycle after it arrives, and the buffer drops no symbol in that cycle. While it waits the queue does
not pop, the host sees the queue fill, and pushes are refused.

Flush
~~~~~

A flush cancels the armed descriptor, the shadow and all descriptors in the queue
when the flush command is taken. They leave in order, each adding its L by the rules
above. The active burst is not affected. Descriptors pushed after the command are kept.

Events
~~~~~~

========== ================================================================
event      raised when
========== ================================================================
started    a burst restarts the datapath
done       a burst's last sample leaves the restart stage
late       a descriptor is late
invalid    a descriptor is invalid
underrun   a burst's first strobe without a symbol
overflow   the sample side refuses a push into a full queue
========== ================================================================

Each event type crosses to the fabric domain as a 4-bit Gray count. There it raises
its bit in IRQ_STATUS and increments its 8-bit count.

Crossings
---------

=================================== ============== =============================================
crossing                            direction      scheme
=================================== ============== =============================================
request toggle (push, command,      fabric to      toggle, ``btx_sync`` of 4 stages
resync, snapshot)                   sample
request kind and staged descriptor  fabric to      held until acknowledged, captured on the
                                    sample         synchronized request event
acknowledge toggle                  sample to      toggle, ``btx_sync`` of 4 stages
                                    fabric
acknowledge result, time snapshot   sample to      held until the next request, captured on
                                    fabric         the synchronized acknowledge event
write and pop counts (7 bits)       sample to      Gray code, ``btx_sync`` of 2 stages
                                    fabric
event counts (4 bits each)          sample to      Gray code, ``btx_sync`` of 2 stages
                                    fabric
engine enabled, burst active,       sample to      level, ``btx_sync`` of 2 stages
flushing                            fabric
last tag (16 bits)                  sample to      held, captured on the started count's change
                                    fabric
each domain's reset                 both ways      level, ``btx_sync`` of 2 stages
=================================== ============== =============================================

Toggle synchronizers are two stages longer than the reset-level synchronizers, and
the synchronized reset clears the receiving half. A toggle that a reset clears is
therefore not read as an event.

Requests
~~~~~~~~

One request is outstanding at a time. The fabric side flips its request toggle with
the kind and data held. The sample side executes the request on the synchronized
event and flips its acknowledge toggle, with the result held. A push writes four
words into the queue's SRAM (or is refused if the sample-side count is full), a
command sets or clears the engine enable or starts a flush, a snapshot copies the
time counter, and a resync only answers.

Queue level at the fabric side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric side keeps a count of accepted pushes and subtracts the synchronized
Gray pop count. A push is counted when it is accepted, and the pop count lags. The
level can therefore read too full but not too empty. A push that the sample side
refuses is taken back from the count when its acknowledge returns.

After a reset of either domain the fabric side's count is invalid. It then refuses
pushes and commands until it has sent a resync request and received the acknowledge.
The sample side answers a resync only after any push it had started has written its
words. The fabric side then loads its count from the synchronized write count.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released through a
``btx_reset_sync`` of two stages in the same domain. In the test mode the synchronizer
is bypassed. Each reset level also reaches the other domain through a ``btx_sync`` of
two stages, where it clears only that domain's half of each crossing, synchronously.
Held crossing data has no reset.

A reset of the sample domain alone discards the queue, all buffered symbols, the
armed and shadow descriptors and any burst in progress, clears the discard counts,
the time counter and the engine enable, and drops ``sym_ready``. The mapper's stream
must be reset by the same ``rst_sample_n``, so that it restarts on a burst boundary.
The fabric side refuses pushes and commands while it sees the sample domain in reset,
and resynchronizes afterwards.

A reset of the fabric domain alone clears the registers, the interrupt and the event
counts, and leaves the queue, the engine enable and the queued bursts running. A
push whose request has not reached the sample side when the reset arrives is lost,
and one that has is completed.

Each reset must be held low for at least 8 cycles of ``clk_fabric`` (160 ns), alone or
together. That covers two stages into the other domain, the four-stage toggle
synchronizers it must clear and a push of four SRAM writes in progress. Both clocks
must run at their functional periods while a reset is held, because each domain
clears its half of the crossings on its own clock.

Modes
-----

In the functional mode ``scan_en`` and ``test_mode`` are 0. In the shift mode both are
1, both clocks run at 25 MHz, the reset synchronizers are bypassed, clock gates are
open, and the memories are disabled so that a shift never writes them. There are eight
scan chains, seven on ``clk_sample`` and one on ``clk_fabric``. The scan ports and the
test controls have a budget of 40% of their clock's period in each direction.

Sizes and margins
-----------------

The filter span is planned at 8 symbols and allowed from 6 to 10, and is set from the
first synthesis to come nearest 33,000 cells as placed. The kit has no full-adder or
majority cell, so every carry-save level is built from XOR and AND-OR gates, and the
smallest span, 6, gives about 60,000 synthesized cells (run r01). The planned size is
therefore about 60,000 cells at a span of 6. The size check keeps its planning figure of
66,000 cells.

The restart path runs from the time counter's load register through the load
multiplexer and the start comparison to the restart copies, which load the registers
that the match must reset or seed: the history (24 bits per symbol of span), the
phase, the ramp counters, the NCO's phase and frequency, and the burst parameters. No
register in that path drives more than 24 sinks, counted through buffers and
inverters with scan inputs included. The comparator therefore feeds ceil(loads / 20)
restart copies, each owning 20 loads at most. The load register selects both 48-bit
multiplexers of the counter, at up to three gate inputs a bit, so it is kept in eight
copies for the count and eight for the incremented count, each selecting six bits.
The other registers that feed the comparison (the loaded time, the incremented count,
the armed start time and ``restart_allow_q``) drive a few gates a bit.

Power
-----

The workload run (``+test=workload``) at the typical corner is the power reference. It
keeps a burst in the datapath in about 99% of its cycles, and the history takes a new
symbol in 12% of them, so the power lies in the registers that are clocked every cycle
and in the clock tree that drives them. Release 2.1 drew 62.6 mW at 115.2 MHz and
69.4 mW at 128 MHz on it. Release 3.0 must draw at least 15% less, at most 53.2 mW and
59.0 mW, with no change that the chip sees besides the power. Release 3.0 draws
49.1 mW and 54.4 mW (run r29).

Every clock gate is a ``btx_clock_gate`` (sg13g2_slgcp_1) with its test enable on
``scan_en``, so the gates are open in the shift mode. The gated registers are:

================================== ===== ==============================================
registers                          gates clocked at the edge after
================================== ===== ==============================================
history, one position a gate       6     a strobe or a restart
branch filter stage 1              8     a history load
branch filter stage 2              8     a stage 1 load
branch filter stage 3              8     a stage 2 load
SRAM address and data              5     an access request (``men``) at the queue,
                                         a write or an unread symbol at a symbol bank
rate, gain, step, Doppler, armed   32    a command, a burst start or a symbol write,
burst, descriptor words, crossing        as in release 2.1
snapshot and tag, AHB stages,
symbol FIFO and head
================================== ===== ==============================================

Each branch filter stage loads whenever its input has changed, on the same edge as a
free-running stage would, so results and latency are unchanged. The enables are the
history gate's enable (``strobe_q`` or the restart copy) registered once for stage 1 and
once more for each later stage (``branch_load_q``). The SRAM enable, write and read
registers stay on the free clock, because the macro enable must fall in the cycle after
an access, and the macros read their address and data only while enabled. The gate
enable of the queue SRAM's pin registers is the access request itself, about ten gate
levels from registers, and its setup to the gate is timed with every other path. A
symbol bank's gate opens for a write to the bank or whenever an unread symbol waits
with the read pointer on the bank, both from registers, because the bank's read
decision runs through the skip count and the read credit and is too deep for the
gate's early clock (run r34). The pin registers may then load without an access,
which the macro ignores.

The Horner, ramp and gain, NCO and mixer take a new sample in every cycle of a burst
and are not gated. On the workload they are idle in about 1.1 to 1.3% of the cycles,
which is worth about 0.2 mW at 115.2 MHz (run r24).

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is the die, a rectangle of 1.25:1 width to height, and the core sits
inside it with the same margin on each side. The starting utilization is 54%, with
the macros counted, so the core area is

    core area = (cell area + 0.41 mm2) / 0.54

where the cell area includes the scan flops. The 0.41 mm2 covers the five macros. The
descriptor SRAM is 784.48 x 118.78 um (0.093 mm2), and each of the four symbol banks
is 416.64 x 191.34 um (0.080 mm2, 0.319 mm2 for all four). An early estimate of 0.6 mm2 of cells
gives a core of 1.87 mm2, about 1.53 mm by 1.22 mm, of which the macros take 22%. The
equal margins make the core slightly wider than 1.25:1. The first synthesis replaced
the estimate, and the outline was fixed at RTL freeze from the netlist of run r08:

============ ====================== ==========
outline      size (um)              area (um2)
============ ====================== ==========
die          1802.10 x 1441.68      2,598,051.5
core         1777.92 x 1417.50      2,520,201.6
margins      12.09 on each side
============ ====================== ==========

The floorplan script takes this outline as given and reports the utilization that the
netlist gives inside it.

Placement
~~~~~~~~~

We place the units along the data flow, from the mapper pins in the north to the DAC
pins in the south:

* North band. The four symbol banks form a 2 x 2 block centred under the mapper pins,
  with the top row in R0 and the bottom row in MX, so that all four pin edges face
  one horizontal channel. The channel holds the write and capture registers and the
  bank multiplexer. A vertical gap between the two columns carries the mapper stream
  down from the north edge and the read data down to the shaper.
* Southeast. The descriptor SRAM is flush with the south and east core edges, in MX
  so that its pins face north. The queue control, the crossings and the fabric logic
  sit above it, next to the AHB pins on the east edge.
* Centre. The shaper, with its history and branch filters under the bank block and
  the Horner stages towards the south.
* South and southwest. Ramp and gain, then the NCO and the mixer, next to the DAC pins
  on the west half of the south edge and the clock entry.
* East, beside the descriptor queue. The placer puts the slot timer there, next to
  the shadow start time that it compares in every cycle, about 1.5 mm from the
  time-reference pins. We leave it there. The restart decision reaches its farthest
  copy with 1.85 ns to spare at 7.8125 ns on release 1.1's layout (record r18) and
  1.90 ns on the first layout closed at that period (run r20), and the time
  reference, buffered at its pins, keeps at least +3.1 ns of setup slack there.

Macros keep a 20 um halo. The bank channel is at least 80 um high and has no
placement blockage, because the capture, address and write-data registers (about 260
flops) must sit at the SRAM pins. A placement region holds them there. Inside the
halos the channel keeps 40 um, which is ten rows of 3.78 um, and across the two
columns of 416.64 um these rows give about 8.3 mm of length. The 260 scan flops, 16.8
to 18.24 um wide, take about 4.6 mm of it (55%), and the rest holds the bank
multiplexer and buffers. Other narrow channels between macros and the core edge get
soft placement blockages.

The shaper and the ramp and gain take 0.56 mm2 of the 0.98 mm2 of cells. The core
below the bank block has 1.57 mm2 of room, and each pocket beside the block 0.2 mm2.
At a placement density of 0.60 the cells need 1.63 mm2, so the placer filled the
pockets and split a branch filter around the block (run r11t). The density is
therefore 0.70, and during global placement a region holds both units under the
block, 100 um wider than the block on each side and as deep as their area needs at
0.675. The region is removed once global placement ends.

The column gap is at least the two halos (40 um). The bank block is then
2 x 416.64 + 40 = 873 um wide and 2 x 191.34 + 80 = 463 um high, or about 913 um by
503 um with its outer halos. That leaves about 0.31 mm on each side of it in a
1.53 mm core.

With its halo the descriptor SRAM takes the south edge from about 0.73 mm east of the
core's west edge. The DAC pins lie west of that point.

The floorplan, macro placement, pin placement and power grid are scripts that find
macros, ports and units by query.

Power grid
~~~~~~~~~~

* Metal1 follow-pin rails.
* Horizontal Metal5 straps over the SRAMs, which cross their vertical Metal4 supply pins.
* Vertical TopMetal1 straps, which are the block's supply pins.

The plan also had Metal5 straps across the rest of the core. They were built in run
r06 and taken out again, because pdngen ended one of them inside a TopMetal1 strap
at an SRAM's halo and left overlapping TopVia1 arrays. The rails reach TopMetal1
through their own via stacks, and the drop without those straps is below 0.1% (runs
r05 and r06).

TopMetal2 is not used, and signals route on Metal1 to Metal5. The static drop is at
most 3% per rail, fed from the TopMetal1 pins where the chip's TopMetal2 straps will
cross them.

Clock trees
~~~~~~~~~~~

``clk_sample`` enters at the southwest corner and runs on a buffered trunk to the
centre of its sinks, then through a balanced tree. Insertion delay is at most 2.7 ns
and skew at most 0.6 ns at the slow corner, in each domain. About 5,900 sinks with the
kit's fanout limit of 8 need five levels below the trunk, because 8**4 = 4,096 is too
few.

The worst path from the clock pin to a sink is about 2.4 mm. With sg13g2_buf_8 every
200 um the wire costs 0.8 ns/mm, and the path with five levels and a clock gate comes
to about 3.0 ns, over the limit. The trunk and the top two levels therefore use
sg13g2_buf_16 every 400 to 600 um (about 0.5 ns/mm) with double width and double
spacing. That brings the path to about 2.3 ns, 0.4 ns under the limit. Clock gates
sit at the leaves. The rule is set on the trunk nets and the two levels below each
tap just before global routing, on Metal2 to Metal5, because no way was found to hold
these nets alone to Metal4 and Metal5. The trunk wires switch only about 0.16 mW on
the workload (run r24), so the rule costs no power worth a change.

The leaves carry most of the tree's power. In release 2.1 the leaf buffers, all
sg13g2_buf_8, drew 11.3 of the clock network's 18.9 mW at 115.2 MHz (run r24). A leaf
drives at most eight registers, mostly within 60 um, so after the tree is built each
leaf becomes sg13g2_buf_4, which has half the internal energy and less than half the
input capacitance. A leaf that also drives a clock gate or a macro, or whose registers
spread over more than 150 um, keeps sg13g2_buf_8, because the tree builder gives such
a pin a leaf net of up to 1.3 mm. The builder's dummy load cells are left out (0.98 mW
in release 2.1), which left skew and insertion unchanged on placement estimates. A gate
drives a subtree of its own, built by the tree builder from the gate's output, and the
gate is placed among its registers.

The sinks of ``clk_fabric`` sit in the east, so its trunk runs along the south edge.
The tree builder clusters the sinks of every clock net it starts from, and any group
more than 1,470 um (on this die) from the rest gets a copy of the net's driver beside
it, fed from the driver's input. On a trunk's tap net that copy skips every level of
the tree. In run r08 the placer had left the fabric reset synchronizer at its reset
pin on the west edge, 1.8 mm from the nearest other fabric register, and its two flops
arrived 0.5 ns before the mean. Each reset synchronizer is therefore moved to the
centre of the registers on its clock right after global placement, so that every
sink of a tap net lies in one group. The flow stops after the tree if a trunk
repeater has been copied (``flow/trunk_clones.tcl``), and no free register is padded
with delay cells.

The SRAM clock pins are balanced 0.2 ns before the mean arrival of the free registers
(``flow/clock_balance.tcl``). A 512x32 read takes 6.4 ns from the clock pin at the slow
corner and is captured at the next edge by the registers at the SRAM's pins, so the
time by which the SRAM clock leads those registers goes to the read. Balanced to the
mean, as in release 1.1, the SRAM pins arrived last (2.642 ns, 58 ps under the 2.7 ns
cap), which left the read little room at 7.8125 ns. An earlier clock only eases the
hold of the SRAM's inputs.

The aim is first set on placement and global-route estimates, and routing adds to the
delay chains unevenly. In run r22 symbol bank 3's clock pin arrived at 2.495 ns at the
slow corner, 0.13 ns after the registers' mean of 2.363 ns, and its read into the
capture registers kept only +0.180 ns at 7.8125 ns, the block's worst setup path. The
lead is therefore set again on the routed, extracted tree (``flow/macro_lead.tcl``). A
pin more than 0.05 ns later than its aim gives up the delay cells of its own chain that
bring it nearest the aim, and the routed design's mend step removes them and routes
the joined net. On run r23's routed database (record r26) this removed five delay cells, bank 3
came to 0.16 ns before the mean, and the worst setup slack at 7.8125 ns rose to
+0.351 ns. A pin that comes out early is left, since it only eases the read.

The DAC output registers are not tapped early and stay within 0.3 ns of the mean
arrival. The DAC path from the clock pin is then about 3.4 ns, against 4.92 ns
allowed at 8.68 ns and 4.05 ns at 7.8125 ns (the period less the 3.5 ns output delay
and the 0.26 ns setup uncertainty).

Timing closure
~~~~~~~~~~~~~~

The flow times the functional mode of the 128 MHz grade (``flow/btx128_func.sdc``), so
the layout is closed at 7.8125 ns. Setup is repaired at zero margin after the tree in
both modes. A second pass in the functional mode then sizes the arithmetic stages
towards a 2.5 ns margin at 8.68 ns, so that every stage ends within 1.5 ns of the
worst. The branch filters lose about 0.7 ns between the placement estimate and
extraction, and the strongest stages end near 3.2 ns, so 2.5 ns leaves the weakest
about 1.2 ns below the strongest at sign-off. At 7.8125 ns the pass first took that
margin less the 0.8675 ns between the two periods (1.63 ns), which sizes the same
paths, but the stages then spread over 1.513 ns (run r20). It now runs at 2.0 ns,
and the spread is 1.237 ns (run r22). That pass does not buffer, because buffering strung long rebuffer chains that slowed
the stages beside them (run r08).

Hold is repaired with a 0.08 ns margin on estimated wires. Run r08, at 0.03 ns,
missed by 10 ps at an SRAM read enable whose clock runs through eight delay cells,
and run r09 left an SRAM data input 92 ps short at the slow corner after routing,
where the SRAM's hold time is 0.82 ns. The routing step therefore ends with a repair
on extracted wires in the router's own session: delay cells where hold is under
0.05 ns at either corner, buffers where slew comes within 20% of its limit (sign-off's
slow corner adds 12% of capacitance), then a second detailed route of the touched nets.
The flow counts antenna diodes as fanout and sign-off does not, so the fanout buffers
that this repair would add are taken out again.
The database before that repair is kept as ``5_2_route_unmended.odb``, and the
wires are extracted from it in a separate session, because extraction re-encodes the
wires it reads and drops the router's min-area patches.

Input pins
~~~~~~~~~~

Every signal input presents at most 20 fF to the chip in both the slow and the fast
view, and each clock pin at most 25 fF (Integration notes, Pins). Placement puts the
first gates of a port next to the rest of their logic, so in the layout of release 1.0
the time-reference inputs drove about 1.5 mm of wire to the slot timer (0.16 to
0.35 pF), and the test controls, the resets and four AHB data bits were over the bar
as well.

Each signal input that the block reads therefore drives one sg13g2_buf_4 at the core
edge beside its pin, and that buffer drives the wire to the loads
(``flow/pin_buffers.tcl``). The buffers are put in before global placement, each on
the free legal site nearest its pin, and held FIRM, so the placer and the legalizer
work around them. Placed after global placement they were pulled up to 31.7 um away by
legalization, and one synthesis inverter at a pin was taken for a buffer (runs r18 and
r20). The buffers and the ports' nets are marked dont_touch, so that repair neither
removes nor resizes a buffer and hold repair works behind it, and the buffers get
their supplies by script, since ``global_connect`` leaves dont_touch cells alone. The
resizer buffers the wire behind them like any other net. An sg13g2_buf_4 has twice the
drive of the sg13g2_buf_2 that the constraints assume for the chip's driver, so the
long wire is driven at least as hard as it would be from the pin. The scan inputs get
theirs in the same step, before their chains exist, and the flow's own port buffers
serve the outputs only. The buffers sit 13 to about 27 um from their pins; the tail is
``sym_data``, 24 pins at a pitch of 1.44 um, which needs three rows of buffers.

The two clock pins are bare. Each drives the first sg13g2_buf_16 of its trunk
directly, because a buffer there would only add its delay to an insertion delay that
is capped at 2.7 ns. They have a bar of their own, 25 fF, since release 1.1's fast view
already gave ``clk_sample`` 20.9 fF.

Release 1.1 ECO
^^^^^^^^^^^^^^^

Release 1.1 added these buffers after routing instead, and release 2.0 no longer uses
that stage. A stage after routing (``make eco``) put a buffer next to each pin over the
bar on release 1.0's routed database, and left the placement, clock trees and wiring of
that layout as they were:

* The inputs are found by query on the routed design's own extraction, with sign-off's
  slow-corner scale and without the constraints' 10 fF external load. Clock ports are
  left alone, because their nets are the roots of the trees. The stage reads that SPEF
  and never extracts, because extraction re-encodes the wires it reads and the router
  then stops on them in the same session (DRT-1010, run r17t).
* Each buffer takes the port's net, and the former loads move to a new net that it
  drives. An sg13g2_buf_4 has twice the drive of the sg13g2_buf_2 that the
  constraints assume for the chip's driver, so the long wire is driven at least as
  hard as before, and its input adds 3.5 fF. The resizer may still size it or add
  repeaters within the flow's slew and capacitance margins.
* Fill cells give way within 10 um and two rows of each buffer's aim, every other cell
  is locked while the buffers are legalised, and the gaps are filled again.
* Only the two nets of each buffer are routed again. On a routed database the router
  also reworks neighbouring wires and the clock trunks (a trial rewired 97 signal and
  31 clock nets for 57 buffers). It therefore routes on a copy read from DEF, in which
  every other net is held as special wiring with its own shapes, and only the new
  wires are written back, so every other wire stays exactly as it was. The buffer's
  output net is routed in the guides that its port's net was routed in, whose wire
  has left that corridor free, joined to the buffer by a block of guides on every
  layer. With new guides alone, 82 shorts against held wires remained on Metal3.

Sign-off's frozen check held the database to its start for ports, pins, placement,
logic and the clock tree. A comparison of the project's own (``make eco-compare``) also
required that every cell keep its master, place and orientation, that only the changed
nets had new wires, and that no clock net changed. It failed every clock net that
gained a pin, so it could not pass an ECO that adds flops, and it repeated sign-off's
check, so it was retired with the release 3.1 ECO stage (Release notes, Release 3.1).
