Interface
=========

The engine ``btx`` has two clock domains that meet only inside the block. On
``clk_fabric`` a host writes descriptors and commands through an AHB-Lite slave and
is told about events by one interrupt. On ``clk_sample`` the engine takes mapped
symbols from the mapper and a time reference from the network clock, and drives the
DAC with one complex sample per clock. The function, the formats and the latency are
in the Specification. Here we give what is seen at the ports and in the registers,
including the outcome wherever two requests meet on one address or resource.

The top module has one parameter, ``SPAN`` (filter span in symbols, 6 to 10, default
6). It changes no port.

Ports
-----

A budget is the external delay that the chip may use, counted from the mean clock
arrival at the block's registers. On the DAC port it counts from the ``clk_sample``
pin instead. Minimum external delays are 0 ns. Budgets apply in the functional
mode only.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 14 14 44

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk_sample``
     - in
     - 1
     -
     - period 8.68 ns or 7.8125 ns
     - Sample clock from the DAC clock divider, 115.2 MHz or 128 MHz by grade
   * - ``clk_fabric``
     - in
     - 1
     -
     - period 20.0 ns
     - Fabric clock, 50 MHz, asynchronous to ``clk_sample``
   * - ``rst_sample_n``
     - in
     - 1
     - asynchronous
     -
     - Sample-domain reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - asynchronous
     -
     - Fabric-domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - static
     - case analysis
     - Scan shift enable, 1 in the shift mode and 0 in the functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - case analysis
     - Bypasses the reset synchronizers, 1 in the shift mode and 0 in the functional mode
   * - ``scan_in[7:0]``
     - in
     - 8
     - bits 6:0 ``clk_sample``, bit 7 ``clk_fabric``
     - not set
     - Scan chain inputs, one per chain
   * - ``scan_out[7:0]``
     - out
     - 8
     - as ``scan_in``
     - not set
     - Scan chain outputs, low in the RTL and driven once the chains are stitched
   * - ``tref_load``
     - in
     - 1
     - ``clk_sample``
     - in 3.0 ns
     - Loads the time counter from ``tref_time``
   * - ``tref_time[47:0]``
     - in
     - 48
     - ``clk_sample``
     - in 3.0 ns
     - Time to load, in sample periods, unsigned
   * - ``sym_valid``
     - in
     - 1
     - ``clk_sample``
     - in 4.3 ns
     - The mapper offers a symbol
   * - ``sym_data[23:0]``
     - in
     - 24
     - ``clk_sample``
     - in 4.3 ns
     - Symbol, I in 23:12 and Q in 11:0, each Q1.11
   * - ``sym_ready``
     - out
     - 1
     - ``clk_sample``
     - out 4.3 ns
     - Registered, the engine can take a symbol
   * - ``dac_i[13:0]``
     - out
     - 14
     - ``clk_sample``
     - out 3.5 ns from the clock pin
     - Registered, in-phase sample, Q1.13, or the quadrature sample in an inverted
       burst
   * - ``dac_q[13:0]``
     - out
     - 14
     - ``clk_sample``
     - out 3.5 ns from the clock pin
     - Registered, quadrature sample, Q1.13, or the in-phase sample in an inverted
       burst
   * - ``dac_txen``
     - out
     - 1
     - ``clk_sample``
     - out 3.5 ns from the clock pin
     - Registered, high while a burst's samples are on ``dac_i`` and ``dac_q``
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_fabric``
     - in 9 ns
     - HSEL, slave select
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - ``clk_fabric``
     - in 9 ns
     - HADDR, byte address
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - ``clk_fabric``
     - in 9 ns
     - HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_fabric``
     - in 9 ns
     - HWRITE
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - ``clk_fabric``
     - in 9 ns
     - HSIZE, only 2 (word) is valid
   * - ``ahb_hburst[2:0]``
     - in
     - 3
     - ``clk_fabric``
     - in 9 ns
     - HBURST, ignored
   * - ``ahb_hprot[3:0]``
     - in
     - 4
     - ``clk_fabric``
     - in 9 ns
     - HPROT, ignored
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - ``clk_fabric``
     - in 9 ns
     - HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_fabric``
     - in 9 ns
     - HREADY of the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_fabric``
     - out 9 ns
     - HREADYOUT, one multiplexer level after registers
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_fabric``
     - out 9 ns
     - HRESP (0 OKAY, 1 ERROR), one multiplexer level after registers
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - ``clk_fabric``
     - out 9 ns
     - HRDATA, one multiplexer level after registers
   * - ``irq``
     - out
     - 1
     - ``clk_fabric``
     - out 9 ns
     - Registered interrupt, active high

The other outputs come straight from registers.

Resets at the ports
-------------------

Each reset is asserted asynchronously and released through a two-stage synchronizer
in the same domain. We count the rising edges of the domain's clock from the first
that samples the reset pin high (E1). The synchronizer releases at E2, and the logic
behind the ports acts first at E3. Each reset must be held for at least the
minimum length in the Specification (Resets), alone or together, and both clocks
must run during it, because each reset is also passed into the other domain.

No port accepts a transfer while the logic behind it is in reset, that is while its
pin is low and up to E3.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - port
     - during reset
     - first access after it
   * - AHB-Lite
     - ``ahb_hreadyout`` high, ``ahb_hresp`` low, ``ahb_hrdata`` zero, and no transfer is taken
     - The first address phase taken is the one sampled at E3 of ``clk_fabric``. The
       registers hold their reset values. From that transfer on, STATUS shows RESYNC
       until the resync acknowledge returns, and PENDING while the resync request is
       out, which is sent once the sample domain is out of reset. Writes to PUSH and
       to CTRL with a bit set get ERROR until then, and writes to STAGE0 to STAGE7
       while PENDING is set. Reads and the other writes are taken.
   * - ``irq``
     - low
     - Follows IRQ_STATUS and IRQ_ENABLE, which are both zero.
   * - mapper stream
     - ``sym_ready`` low, falling with the pin
     - ``sym_ready`` rises at E3 of ``clk_sample`` at the earliest, so the first
       transfer is at E4 at the earliest.
   * - time reference
     - ``tref_load`` ignored
     - ``tref_load`` is sampled from E3. The counter is 0 in the cycle that begins at
       E2 and counts from E3.
   * - DAC port
     - ``dac_i``, ``dac_q`` and ``dac_txen`` zero, falling with the pin, which cuts
       a burst in progress
     - Zero until the first burst after the reset.

A reset of the sample domain alone empties the queue, the symbol buffer, the shadow
and armed descriptors and the burst in progress. It clears the discard counts, the
time counter and the engine enable. The fabric side sees it at the second or third
edge of ``clk_fabric`` after ``rst_sample_n`` falls, and STATUS shows SAMPLE_RESET from
then on and RESYNC from the next cycle. SAMPLE_RESET clears once the sample domain is seen out of reset,
and RESYNC when the resync acknowledge returns. The fabric registers keep their
values, and the reset raises no event. After the resync LEVEL reads 0 and ENABLED
reads 0, so the host must enable the engine again.

A reset of the fabric domain alone clears the fabric registers and the interrupt.
The queue, the engine enable, the armed descriptor and the bursts go on, and the DAC
and mapper ports are not affected. Events that occur while the fabric domain is in
reset are not counted. After the resync LEVEL reads the true queue level and ENABLED
reads the held enable.

AHB-Lite slave
--------------

The slave follows AHB-Lite with these rules:

* A transfer's address phase is taken at the rising edge of ``clk_fabric`` at which
  ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and
  BUSY get OKAY and have no effect.
* The data phase is the next cycle. Write data is taken from ``ahb_hwdata`` in the data
  phase, and read data is driven on ``ahb_hrdata`` in it.
* OKAY has zero wait states (``ahb_hreadyout`` high, ``ahb_hresp`` low), with one
  exception. A write to CTRL while PENDING, RESYNC or SAMPLE_RESET is set gets one wait
  state, because whether it is refused depends on its data. It then ends with OKAY if no
  bit is set and with the two-cycle ERROR otherwise.
* ERROR takes the standard two cycles, first ``ahb_hreadyout`` low with ``ahb_hresp``
  high, then both high. A transfer that gets ERROR has no effect. The master may
  cancel or keep the following transfer, as AHB-Lite allows.
* Only word transfers are valid (``ahb_hsize`` = 2 and ``ahb_haddr[1:0]`` = 0). Any
  other size or an unaligned address gets ERROR, for reads and writes.
* ``ahb_hburst`` and ``ahb_hprot`` are ignored, and each beat of a burst is a single
  transfer. The data is little endian.
* Unmapped addresses read 0 and ignore writes, with OKAY. Unlisted bits of a register
  read 0 and ignore writes. A write to a read-only register is ignored with OKAY.
* Transfers take effect in bus order. Each is judged and answered on the state left
  by all earlier transfers, so a write is seen by the transfer that directly follows
  it, and a STAGE write directly after an accepted PUSH gets ERROR.

A write is refused with ERROR, and has no effect, in these cases:

* a write to CTRL with any of bits 3:0 set, or to PUSH, while PENDING, RESYNC or
  SAMPLE_RESET is set
* a write to PUSH while FULL is set
* a write to STAGE0 to STAGE7 while PENDING is set

Reads are never refused for the engine's state.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 14 50

   * - offset
     - name
     - access
     - reset value
     - content
   * - 0x000
     - ID
     - RO
     - 0x42545801
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - see below
     - Commands and snapshot request on write, engine state on read
   * - 0x008
     - STATUS
     - RO
     - see below
     - Queue level and crossing state
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - Event and request flags
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - Interrupt enables, same bits as IRQ_STATUS
   * - 0x014
     - SNAP_LO
     - RO
     - 0
     - Time snapshot bits 31:0
   * - 0x018
     - SNAP_HI
     - RO
     - 0
     - Bits 15:0 hold time snapshot bits 47:32
   * - 0x01C
     - LAST_TAG
     - RO
     - 0
     - Bits 15:0 hold the tag of the burst that started last
   * - 0x020
     - EVENTS0
     - RO
     - 0
     - Counts of started (7:0), done (15:8), late (23:16) and invalid (31:24)
   * - 0x024
     - EVENTS1
     - RO
     - 0
     - Counts of underrun (7:0) and overflow (15:8)
   * - 0x040 to 0x05C
     - STAGE0 to STAGE7
     - RW
     - 0
     - Descriptor staging, STAGE(2w) for word w bits 31:0 and STAGE(2w+1) for bits 63:32
   * - 0x060
     - PUSH
     - WO
     -
     - A write of any value pushes the staged descriptor, reads 0

The reset values are those after a fabric reset. A sample reset changes no register
directly.

CTRL
~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - bit
     - write 1
     - read
   * - 0
     - ENABLE, set the engine enable
     - ENABLED, the engine enable
   * - 1
     - DISABLE, clear the engine enable
     - BUSY, a burst is active
   * - 2
     - FLUSH, start a flush
     - FLUSHING, a flush is in progress
   * - 3
     - SNAPSHOT, request a time snapshot
     - 0

A write with any of bits 3:0 set is one request, which is outstanding (PENDING)
until its acknowledge returns. A write with none of them set gets OKAY and does
nothing. ENABLE together with DISABLE leaves the enable as it is. The sample side
handles all bits of one request in the same cycle.

PENDING clears at most 12 ``clk_fabric`` cycles after the data phase of the write
that set it. For the resync the cycles count from E3 of a fabric reset, or from the
cycle in which SAMPLE_RESET clears. A flush takes up to 10 ``clk_sample`` cycles for
each cancelled descriptor, and longer while a cancelled length waits for room in the
discard counts.

The engine enable is held in the sample domain. It is cleared only by a sample reset
and by DISABLE, and set only by ENABLE. Disabling stops the taking of new
descriptors from the queue head, and the armed descriptor and the active burst go
on. The read bits are sample-domain levels seen through two-stage synchronizers, so
they lag the sample domain by two or three ``clk_fabric`` cycles. Because the
acknowledge crosses through a longer synchronizer, ENABLED already shows a command
when PENDING clears.

BUSY is high from the restart of a burst until its last sample leaves the restart
stage (the started and done events), and stays high across back-to-back bursts. That
last sample reaches the DAC port 17 cycles after it leaves the restart stage.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning
   * - 6:0
     - LEVEL
     - Queue level at the fabric side, 0 to 64. It counts a push from the cycle it is
       accepted and a pop once the pop count has crossed, so it can read too full
       but not too empty. It is valid while RESYNC and SAMPLE_RESET are 0.
   * - 8
     - PENDING
     - A request (push, command, snapshot or resync) is outstanding.
   * - 9
     - SAMPLE_RESET
     - The fabric side sees the sample domain in reset.
   * - 10
     - RESYNC
     - The fabric side's queue count is invalid, from a reset of either domain until
       the resync acknowledge returns.
   * - 11
     - FULL
     - LEVEL is 64.
   * - 12
     - SNAP_VALID
     - SNAP_LO and SNAP_HI hold the snapshot last requested. Cleared when a snapshot
       request is accepted and by a fabric reset.

IRQ_STATUS and IRQ_ENABLE
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - bit
     - name
     - set when
   * - 0
     - STARTED
     - a burst restarts the datapath
   * - 1
     - DONE
     - a burst's last sample leaves the restart stage
   * - 2
     - LATE
     - a descriptor is late
   * - 3
     - INVALID
     - a descriptor is invalid
   * - 4
     - UNDERRUN
     - a burst takes its first strobe without a symbol (once per burst)
   * - 5
     - OVERFLOW
     - the sample side refuses a push into a full queue
   * - 6
     - REQ_DONE
     - an acknowledge returns, for any request including a resync
   * - 7
     - REFUSED
     - an acknowledge returns for a push that the sample side refused

Bits 0 to 5 are the sample-domain events, which also increment their counts in
EVENTS0 and EVENTS1. Writing 1 to an IRQ_STATUS bit clears it, and writing 0 leaves
it. A bit that an event sets in the same cycle as a write clears it stays set. The
``irq`` output is the OR of IRQ_STATUS and IRQ_ENABLE, registered, so it follows
them one ``clk_fabric`` cycle later.

OVERFLOW and REFUSED report the same refusal through different crossings, and can
be set in different cycles.

STAGE6
~~~~~~

STAGE6 holds bits 31:0 of descriptor word 3. STAGE7 holds bits 63:32, which are all
reserved.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning
   * - 15:0
     - TAG
     - Reported in LAST_TAG when the burst starts.
   * - 16
     - INVERT
     - From release 3.2, the burst is sent with ``dac_i`` and ``dac_q`` exchanged
       (DAC port, Spectral inversion). Reserved in release 3.0.
   * - 31:17
     - reserved
     - Written as zero, ignored.

Other registers
~~~~~~~~~~~~~~~

* SNAP_LO and SNAP_HI are loaded when a snapshot's acknowledge returns and hold until
  the next one. The snapshot is the time counter in the sample cycle that handled
  the request.
* LAST_TAG is updated in the same cycle as the started count in EVENTS0.
* Each count in EVENTS0 and EVENTS1 is 8 bits and wraps. It grows by the number of
  events that reached the fabric side in a cycle, which can be more than one.
* STAGE0 to STAGE7 read back as written and keep their values after a push, so a
  host needs to write only the words that change. They hold crossing data, so a
  fabric reset does not clear them at once. They are cleared in the first cycle after
  the reset ends, when a push already handed to the sample side has finished, because
  the reset lasts at least 160 ns. The field layout is in the
  Specification (Descriptor format).

Host sequences
--------------

A push:

#. Read STATUS until PENDING, RESYNC, SAMPLE_RESET and FULL are all 0.
#. Write the STAGE registers that change.
#. Write PUSH. OKAY means the push is accepted, LEVEL includes it and PENDING is set.
   ERROR means nothing changed, and the host goes back to step 1.
#. Wait until PENDING is 0, by polling STATUS or on REQ_DONE. REFUSED then tells
   whether the sample side refused the push, in which case LEVEL has dropped it.

Descriptors are sent in push order. A descriptor must reach the armed slot before
its match cycle, or it is late. With the shadow and the armed slot free, a descriptor
is armed within 100 ``clk_sample`` cycles after the data phase of its PUSH write.

A snapshot:

#. Write CTRL with SNAPSHOT set. OKAY clears SNAP_VALID and sets PENDING. ERROR means
   a request, a reset or the resync is in the way, and the host tries again.
#. Wait until PENDING is 0.
#. If SNAP_VALID is 1, read SNAP_LO and SNAP_HI in either order. If it is 0, a reset
   took the request, and the host starts again at step 1.

A command (ENABLE, DISABLE or FLUSH) is written to CTRL in the same way and is done
when PENDING is 0. After a reset of either domain the host waits until RESYNC and
SAMPLE_RESET are 0, and after a sample reset it writes ENABLE before it pushes.

Mapper stream
-------------

A symbol is transferred at a rising edge of ``clk_sample`` at which ``sym_valid`` and
``sym_ready`` are both high, and ``sym_data`` is taken at that edge. The engine puts no
other rule on ``sym_valid``. ``sym_ready`` is registered. It is low while the sample
domain is in reset and while the buffer is full. The banks hold 2,048 symbols, and the
prefetch registers behind them a few more.

Symbols are used in stream order. Each descriptor, in push order, accounts for its L
symbols of the stream, whether it is sent, late, invalid or flushed. A burst takes
only its own symbols. When its next symbol has not arrived, or symbols of earlier
descriptors still wait to be discarded, a strobe takes zero (an underrun), and one of
the burst's symbols is discarded after its last strobe. The stream has no burst
marker, so the mapper must be reset by ``rst_sample_n``. After a sample reset the
first symbol transferred is the first symbol of the first descriptor pushed after it.

Time reference
--------------

``tref_load`` and ``tref_time`` are sampled at rising edges of ``clk_sample``, and
``tref_time`` matters only at an edge where ``tref_load`` is high. The counter rule is
the Specification's (Time counter). If ``tref_load`` is high at edge c, the counter
still counts on from its old value in cycle c + 1, holds ``tref_time`` in cycle c + 2
and counts on from there, modulo 2**48.

The match cycle of an armed descriptor with start time s is the cycle in which the
counter equals s, whether it counted to s or was loaded with it. The comparison is
made one cycle ahead, on the counter's next value, so a load decides the matches
from cycle c + 2 on. A load that takes the counter past s makes the descriptor late,
and one that takes it back makes the descriptor wait. A load during a burst does not
change the burst, and the next descriptor may still start only when the active burst
has sent its last sample, whatever the new time.

DAC port
--------

The port carries one sample per ``clk_sample`` cycle. Sample n of a burst (n = 0 to
N - 1, with N from the Specification, Ramp and gain) is on ``dac_i`` and ``dac_q`` in
cycle M + 18 + n, where M is the match cycle, and ``dac_txen`` is high exactly for
those N cycles. Without a load in between, the time counter reads s + 18 when sample
0 is at the port. Outside bursts ``dac_txen`` is low and ``dac_i`` and ``dac_q`` are
zero. A burst that starts N samples after the previous one follows it with no gap,
and ``dac_txen`` stays high. The samples are bit-exact against the model, underruns
and ramps included.

Spectral inversion
~~~~~~~~~~~~~~~~~~

From release 3.2 a burst whose descriptor has INVERT set (word 3 bit 16, STAGE6 bit
16) is sent with ``dac_i`` and ``dac_q`` exchanged in every one of its N samples,
ramps and underrun zeros included, so that ``dac_i`` carries the quadrature sample
and ``dac_q`` the in-phase one (Specification, Spectral inversion). The cycles of the
samples and of ``dac_txen`` are those of the same burst with INVERT clear. A burst
with INVERT clear is bit-exact with release 3.0, so a host that writes the reserved
bits as zero sees no change. Outside bursts the port is zero whatever the flags of
the bursts around it. In release 3.0 the bit is reserved and ignored, and every
burst is sent as with INVERT clear.

Each sample carries the flag of its own burst, whatever the gap between bursts. When
a burst follows the one before with no gap, the exchange changes between the last
sample of the first burst and sample 0 of the second, in cycle M + 18 where M is the
second burst's match cycle.

The flag is not reported in any register, and the register map, ID included, is
release 3.0's. A descriptor shows its flag at the port only in the burst that it
starts, so the events of the queue and the resets give these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - event
     - flag at the DAC port
   * - late or invalid descriptor
     - It starts no burst, so its flag never appears. The active burst keeps its own
       flag to its last sample, and the next burst has its own.
   * - push refused (ERROR or REFUSED)
     - No descriptor is written, so its flag never appears.
   * - flush
     - The cancelled descriptors start no burst. The active burst, and a descriptor
       that restarts before the flush is handled, are sent with their own flags.
       Descriptors pushed after the flush keep theirs.
   * - DISABLE
     - The active burst, the armed descriptor and a descriptor already in the shadow
       are sent with their own flags. Descriptors left in the queue are sent with
       theirs after ENABLE.
   * - sample reset
     - The port falls to zero with the pin and the burst in progress is cut, whatever
       its flag and in whichever cycle the reset falls, its restart cycle included.
       The queue, the shadow, the armed slot and the burst in progress are discarded,
       so each later burst comes from a descriptor pushed after the resync and
       carries that descriptor's flag. No flag of a cut or discarded burst reaches a
       later burst.
   * - fabric reset
     - The queue, the armed descriptor and the bursts go on, each with its own flag.
       A push in flight is lost or completed with the words as staged, INVERT
       included. STAGE6 is cleared after the reset, so the host must write INVERT
       again before the next push that needs it.
   * - ``tref_load``
     - A load changes neither the active burst nor its flag. A descriptor that the
       load makes late is handled as late.

Test ports
----------

In the functional mode ``scan_en`` and ``test_mode`` are 0 and do not change. In the
shift mode both are 1 and both clocks run at 40 ns. The reset pins then act directly
on the flops, the clock gates are open and the memories are disabled, so a shift
does not write them.

There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 are
clocked by ``clk_sample`` and chain 7 by ``clk_fabric``. No chain mixes domains, so
there are no lockup latches. A chain takes ``scan_in`` at the rising edge of its clock,
and ``scan_out`` changes after that edge. The chain order follows placement and is
written with the stitched netlist.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - PUSH while FULL
     - ERROR and no effect. LEVEL can read too full just after a pop, so a push can
       be refused with room in the queue, and the host tries again.
   * - PUSH accepted while the sample-side queue holds 64
     - The sample side writes nothing and acknowledges with a refusal. REQ_DONE,
       REFUSED and OVERFLOW are set, the overflow count grows and LEVEL drops the
       push. No entry is overwritten.
   * - PUSH during a sample-domain reset
     - ERROR while SAMPLE_RESET or RESYNC is set. A push accepted before the fabric
       side sees the reset is either acknowledged or dropped (PENDING clears without
       REQ_DONE), and the order is free. In both cases the queue is empty after the
       resync.
   * - Fabric reset during a push
     - A push whose request has not reached the sample side is lost. One that has is
       completed with the words as staged, and its burst is sent. Which one applies
       is not visible at the ports, and no descriptor is written twice or with mixed
       words.
   * - STAGE write while a push (or any request) is in flight
     - ERROR, and the staging keeps its values. The push uses the words staged when
       PUSH was written.
   * - CTRL or PUSH write while a request is in flight
     - ERROR and no effect.
   * - Snapshot and a sample-domain reset
     - A snapshot request while SAMPLE_RESET or RESYNC is set gets ERROR. A snapshot
       in flight when the fabric side sees the reset completes (SNAP_VALID, REQ_DONE)
       if its acknowledge arrived first. Otherwise it is dropped, PENDING clears and
       SNAP_VALID stays 0.
   * - Snapshot and a fabric reset
     - The snapshot in flight is lost. SNAP_VALID, SNAP_LO and SNAP_HI are 0 after the
       reset, and a late acknowledge raises nothing.
   * - Snapshot and ``tref_load``
     - The snapshot is the counter in the cycle that handled the request, before or
       after the load. The order is free.
   * - Descriptor word write and prefetch read on the descriptor SRAM
     - The push's writes win and the read waits, at most four cycles per push. The
       order is invisible at the ports except as delay, and the queue still keeps up
       with back-to-back bursts of at least 64 samples.
   * - Symbol write and read on one bank
     - The write wins and the read waits a cycle. A bank is read at most once in 16
       cycles and the prefetch holds four symbols, so the delay never reaches the
       shaper. No symbol is lost or reordered.
   * - ``tref_load`` and a match
     - The match uses the counter's next value, so a load at edge c decides the
       matches from cycle c + 2 on, and the old count decides cycle c + 1.
   * - Flush and a restart
     - A descriptor that restarts before the flush is handled is the active burst
       and is sent, and the rest are cancelled. Where the flush falls is not visible
       at the ports, so the order is free. Each descriptor accounts for its L
       symbols either way.
   * - Flush and a push
     - Pushes acknowledged before the flush request are cancelled unless already
       active. Pushes after it are kept.
   * - DISABLE and a prefetch
     - A descriptor already read into the shadow before DISABLE is handled goes on
       like the armed one. The order is free.
   * - IRQ_STATUS clear and an event in one cycle
     - The bit stays set.
   * - Two events of one type in one ``clk_fabric`` cycle
     - The count grows by two.
