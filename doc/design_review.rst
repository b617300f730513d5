Design review
=============

The plan was reviewed before any design work, against the requirements alone. Each
finding below was shown with a concrete case worked through the plan, and the plan
was then fixed as stated. The testbench runs are chosen with ``+test=NAME``, and the
scripts measure the placed or routed design.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With 63 descriptors queued, a push is acknowledged. Its acknowledge and the new
       level cross in separate synchronizers, so a second push one or two fabric
       cycles later still reads 63, gets OKAY and overwrites a pending entry as the
       65th.
     - high
     - The fabric side counts accepted pushes and subtracts a Gray-coded pop count
       from the sample side, with FULL at 64, so the level can read too full and
       not too empty. The sample side also refuses and flags a push into a full
       queue.
     - ``queue_full`` run, with pushes back to back at levels 62 to 64 and the phase
       between the clocks swept. The 65th push gets ERROR and no entry is lost.
   * - R2
     - A sample reset alone lands after 500 symbols of a 1,000-symbol burst. It clears
       the queue and the banks, while the mapper, not reset, goes on with symbols 501
       to 1,000, and every later burst is 500 symbols off.
     - high
     - A sample reset alone discards the queue, the buffered symbols and the burst in
       progress, and the integration notes require the mapper's stream to be reset
       by ``rst_sample_n``. The testbench's mapper model is reset in the same way.
     - ``sample_reset`` run, with a sample reset in mid-burst and new
       descriptors after it. Each later burst is bit-exact against the model.
   * - R3
     - Burst B starts 2,000 samples into a 4,000-sample burst A, or a flush cancels B
       and C after 200 of B's symbols have arrived. The cut or cancelled symbols are
       handed to the next burst.
     - high
     - A start before the active burst has sent its last sample makes the next
       descriptor late. Each descriptor that leaves without a full burst (late,
       invalid or flushed) adds its L to a 23-bit discard count that only adds, and
       an underrun adds its missing symbols.
     - ``overlap`` run, with an overlapping start, a start N
       samples after the previous one, a flush with part of the symbols delivered
       and an underrun mid-burst. The next burst is bit-exact.
   * - R4
     - With a seed of -f*R, a start fraction of 0 gives the first phase carry a whole
       symbol period late. Symbol 0 then lands 4 samples late at Fs/4 and 64 samples
       late at Fs/64, while a fraction of 2**-16 is on time.
     - high
     - The seed is chosen so that symbol 0 lands 1 + f samples after the restart for
       any fraction.
     - ``rates`` run, with fractions 0, 2**-16, 0.5 and 1 - 2**-16 at Fs/4, Fs/8 and
       Fs/64, bit-exact against the model.
   * - R5
     - ``rst_fabric_n`` falls during the second of the four descriptor word writes.
       With the sample half of the crossing cleared asynchronously, the queue
       pointers and the SRAM inputs can capture a mix of old and new values. A sample
       reset can raise a false event and ``irq`` in the same way.
     - medium
     - Each reset reaches the other domain through ``btx_sync`` and is asserted there
       synchronously. Held crossing data is not reset, the receiving half is cleared
       before reset values leave the data synchronizers, and the minimum reset
       lengths count these stages.
     - ``reset_push`` run, with each reset alone and both together at the minimum
       length, stepped through every cycle of a push and of a snapshot, and
       ``reset_random`` runs, with random resets in mid-traffic from a random state. No descriptor is lost,
       duplicated or corrupted, and no event is false.
   * - R6
     - Burst A has gain 0x4000, and burst B with gain 0x8000 starts its first sample
       8 samples after A's last nonzero one. B's gain, loaded at the restart, meets
       up to 11 of A's samples still ahead of the gain multiply, which leave 6 dB
       too loud.
     - medium
     - Each parameter used after the restart stage is loaded at its own stage by a
       delayed copy of the restart pulse.
     - ``params`` run, with back-to-back bursts that differ in gain, ramp, rate
       and Doppler, and gaps of 0 to 12 samples, bit-exact.
   * - R7
     - A 3-cycle ramp and gain section (about 5.4 ns per stage) beside a 1-cycle
       shaper round (about 3.0 ns) leaves worst slacks 2.4 to 3.6 ns apart, over the
       1.5 ns stage-balance limit.
     - high
     - Each section is cut to one logic depth of about 4 ns per stage. The shaper's
       round is merged into the last Horner stage and the ramp times gain product is
       formed in the ramp path. After run r05 one register moved from the mixer and
       one from the gain into Horner's sums, so Horner takes nine cycles (three a
       step), gain and mixer two each, for 18 cycles in all. Later the gain's final
       sum was split into block sums in stage 1 and a carry select in stage 2 (run
       r11 to r12), and the branch filters' stage 2 took four more low bits of their
       sum (run r13 to r14). The datapath is held under the bank block in global
       placement, so that no filter is split across it (run r13). Run r14 ends with
       every stage within 1.334 ns of the weakest.
     - Stage balance script (``scripts/stage_balance.tcl``) on placed and on routed
       timing. The testbench's latency figure in each run is at most 20 and the
       same for each burst.
   * - R8
     - About 550 restart loads on 24 copies gives each copy 23 loads and one scan
       input, 24 sinks and no margin. At span 10, with about 600 loads, it is 26.
     - medium
     - The comparator feeds ceil(loads / 20) copies, about 28 at span 8, and the
       fanout count includes scan inputs. The restart path begins at the time
       counter's load register, which selects 96 multiplexer bits and is kept in 16
       copies of six bits each (release 3.2).
     - Restart fanout script (``scripts/restart_fanout.tcl``) on the routed netlist
       after scan stitching, on the copies and on every register in their data
       pins' fan-in.
   * - R9
     - With sg13g2_buf_8 every 200 um (0.8 ns/mm), the 2.4 mm worst clock path with
       five levels and a clock gate comes to about 3.05 ns with derate, over the
       2.7 ns insertion limit.
     - medium
     - The trunk and the top two levels use sg13g2_buf_16 every 400 to 600 um on
       Metal4 and Metal5 with double width and spacing (about 2.3 ns). Clock gates
       sit at the leaves, and the tree builder gets the fanout limit of 8.
     - Clock report script (``scripts/clock_report.tcl``) on a trial tree of the placed
       design and on the routed design.
   * - R10
     - DAC output registers tapped early from the tree by more than 0.3 ns break the
       sign-off rule on port registers and lose setup time into those registers,
       although the DAC path needs only about 3.4 ns of the 4.9 ns allowed.
     - medium
     - No early tap. The DAC registers stay within 0.3 ns of the mean arrival.
     - Sign-off ``clocks`` check and the DAC port paths in the sign-off timing.
       Clock report script on the routed design.
   * - R11
     - A soft blockage in the bank channel pushes about 260 capture, address and
       write-data flops 211 to 600 um from the SRAM pins. That adds 43 to 104 fF on
       the 6.4 ns read outputs and cuts read slack to about 0.5 ns.
     - medium
     - The bank channel is at least 80 um high with no blockage, and a placement
       region keeps these flops at the pins.
     - Floorplan check (``scripts/check_floorplan.py``) of the channel. SRAM read
       paths in the placed and routed timing.

One low item was also found. With the platform's default core margin the die was
not 1.25:1, so the outline is now the die at 1.25:1, with equal margins around the
core. The floorplan check covers it.

Second review
-------------

A second review of the plan found six more cases. The plan was fixed for each, and
each has a directed check in one of the bench's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - With 40 descriptors queued, a fabric reset alone clears the fabric side's count
       of accepted pushes while the queue keeps its entries. The host can then push
       64 more, and from the 25th on they would overwrite pending entries.
     - high
     - After a reset of either domain the fabric side refuses pushes and commands
       until a resync request has been acknowledged, and then loads its count from
       the synchronized write count.
     - ``fabric_reset`` run: 40 descriptors queued, a fabric reset alone, then exactly
       64 pending are accepted and the 65th push gets ERROR.
   * - S2
     - A descriptor goes late while burst A is still taking symbols. Dropping its L
       symbols from the buffer head at once would drop A's remaining symbols in
       their place.
     - high
     - Two discard counts. A descriptor that leaves during a burst adds to the burst
       count, which joins the gap count once the burst has taken its last symbol.
       The buffer discards only while no burst is taking symbols.
     - ``overlap`` run: a descriptor that goes late inside an active burst, and a
       flush during a burst. The active and the following bursts are bit-exact.
   * - S3
     - A ``tref_load`` moves the counter forward while burst A is half sent. If the
       overlap were judged from start times, the next descriptor's start would pass
       the check in the new time base, and it would restart the datapath in the
       middle of A.
     - high
     - The overlap is judged by the active burst's progress. A descriptor restarts
       only if the active burst will have sent its last sample by then, and is late
       otherwise.
     - ``overlap`` run: a load during a burst that puts the next start inside it, and
       a load past the armed start. That descriptor is late, the active burst is not
       cut and later bursts are bit-exact.
   * - S4
     - A fabric reset clears the request toggle just after a push. If the sample side
       saw the cleared toggle before its receiving half was cleared, it would
       read a second request and push the last descriptor twice.
     - high
     - Toggle synchronizers are two stages longer than the reset-level synchronizer,
       and the synchronized reset clears the receiving half before the cleared
       toggle can arrive.
     - ``fabric_reset`` run, a reset just after a push, and ``reset_push`` run, resets
       stepped through a push. Each descriptor is queued at most once.
   * - S5
     - A fabric reset alone clears an engine enable that is held in the fabric domain,
       so prefetch stops and the queued bursts go late, although such a reset must
       leave them running.
     - medium
     - The engine enable is held in the sample domain and changed only by
       acknowledged ENABLE and DISABLE commands and by the sample reset.
     - ``fabric_reset`` run: a fabric reset alone in mid-burst with descriptors
       queued. Each queued burst is sent on time and ENABLED reads 1.
   * - S6
     - With the counter ahead of every start, the host pushes 130 descriptors of
       65,535 symbols. Each leaves late at once and frees its entry, while few
       symbols arrive. The discard count would need about 8.5 million and wraps at
       23 bits, after which later bursts are sent with discarded bursts' symbols.
     - medium
     - A descriptor that must add its L waits in the shadow until the counts have
       room for it and for the armed descriptor's L. The queue then stops popping, fills, and pushes get
       ERROR.
     - ``discard_wrap`` run: late descriptors of 65,535 symbols with the mapper
       stalled. The queue fills and pushes get ERROR, and after a sample reset the
       bursts are bit-exact.

Review of the 128 MHz grade
---------------------------

The 128 MHz grade (Specification, Grades) was reviewed in the same way, with the
requirements and the rest of the plan, for faults that the faster clock brings
anywhere in the design, budgets first. Each finding was checked
against the requirements, sign-off's timing rules and the specification as built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - ``sym_ready`` at 7.8125 ns, with its register clocked at 2.6 ns. Derated
       insertion of 2.73 ns plus 0.57 ns of clock-to-output and wire overruns a
       3.25 ns share by 0.05 ns.
     - none after checking
     - None needed. The case counts insertion inside the port budget, but sign-off
       counts port budgets from the mean clock arrival at the registers, so the
       block's share holds clock-to-output and wire alone. The DAC port, the one
       counted from the ``clk_sample`` pin, keeps 1.30 ns of its 4.05 ns on release
       1.1's measured path of 2.75 ns. The integration notes state how each budget
       counts.
     - Port budgets in ``btx128`` sign-off at the slow corner. The DAC and
       ``sym_ready`` paths in the record of run r22.
   * - G2
     - A reset counted in sample cycles at 115.2 MHz (5 cycles, 43.4 ns) ends after
       39.1 ns at 128 MHz, before the fabric half clears its request toggle, so a
       held descriptor is pushed twice.
     - low
     - None needed. The minimum length is 8 cycles of ``clk_fabric`` (160 ns), which
       does not depend on the sample period, so the case does not arise. The reset
       tests run at both periods.
     - ``sample_reset``, ``fabric_reset``, ``reset_push`` and ``reset_random`` runs
       under ``btx128`` at 7.8125 ns, in sign-off's bench check of
       ``signoff/btx128.toml``, run by CI and by ``make signoff``.
   * - G3
     - A 1.8 Msymbol/s carrier on the 128 MHz part needs a rate word of 0.9 x 2**26,
       below the range, so the grade carries 2.0 to 32 Msymbol/s, and every time and
       frequency field counts in periods of 7.8125 ns. Software written for release
       1.1 programs the wrong rates and start times.
     - medium
     - The specification and the integration notes give each grade's range and
       units.
     - The integration notes' table of both grades. ``rates`` run under ``btx128``
       at 7.8125 ns, at Fs/64 and Fs/4.
   * - G4
     - One SDC per mode for both grades times either the 115.2 MHz part at
       7.8125 ns or the 128 MHz part at 8.68 ns, and the shift mode must stay at
       40 ns in both.
     - low
     - Each grade has its own functional SDC (``flow/btx_func.sdc``,
       ``flow/btx128_func.sdc``) and its own functional SDC hand-off views. The
       shift SDC at 40 ns and one set of Liberty views serve both.
     - Sign-off's ``sdc`` check of each configuration (``btx``, ``btx128``). The
       hand-off view check of each grade's SDC (``make check-handoff``).
   * - G5
     - The testbench's phase coverage of the asynchronous clocks at 7.8125 ns. A
       20 ns fabric clock against 7.8125 ns repeats its alignment every 500 ns with
       25 phases, and the host's handshakes take a fixed number of fabric cycles,
       which is more sample cycles at 128 MHz. Release 2.0's bench caught 13 of 20
       control mutants there: a command followed within 40 ns by a transfer with
       other data, and a burst restarted within two Fs/64 strobes of a sample
       reset's release, were never reached at 7.8125 ns.
     - medium
     - The testbench, not the design. The runs that cross clocks set the fabric
       period 0.13 to 0.43% above 20 ns, so the alignment walks through the whole
       sample period, and each fails unless its bus transfers fall in all 32 bins
       of the sample period. Added checks: the snapshot after pipelined writes, a
       CTRL write that is not a word while a request is blocked, the sample reset
       in each cycle of the restart window, a burst staged before a sample reset
       at the earliest start the engine meets, time loads at the reset's release,
       and the fabric reset in the test mode.
     - ``bus``, ``overlap``, ``sample_reset``, ``fabric_reset``, ``queue_full``,
       ``reset_push`` and both ``reset_random`` runs under ``btx`` and ``btx128``,
       in sign-off's bench and mutants checks and in CI. The record of run r23
       lists each change with what it reaches.

The SRAM reads, the restart path, the time-reference input, hold, scan shift and
the synchronizers' MTBF were also worked through at 7.8125 ns, and none showed a
fault. The 512x32 read met the shorter period only narrowly with release 1.1's clock
arrivals, so the SRAM clock pins are now aimed ahead of the registers (Specification,
Clock trees), and in run r22 the read keeps +0.180 ns at 7.8125 ns.

Review of the power recovery
----------------------------

The power recovery of release 3.0 (Specification, Power) was reviewed the same way,
before it was built, for faults that new clock gates bring anywhere in the design.
The branch-filter gating, the restart fanout, latency, scan shift, insertion and skew
gave no failing case. Run r24's breakdown then showed that the datapath is idle in only
1.1 to 1.3% of the workload's cycles, worth about 0.2 mW, so the idle-datapath gates
that P1 to P3 are about were not built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - Burst B restarts in the cycle in which burst A's last sample leaves the
       restart stage. A gate closed by a count of cycles after A's end shuts the
       Horner and the NCO before B's first sample reaches them, so B's samples and
       carrier are A's last values and the DAC valid can stay on after B.
     - high
     - No datapath gate was built (run r24: idle in 1.1 to 1.3% of cycles, 0.2 mW).
       The branch filters' gates open on every history load, which a restart
       causes too, so a restart always clocks them.
     - ``params`` and ``overlap`` runs, bursts back to back and with gaps, every
       parameter changed, bit-exact on the gated RTL under ``btx`` and ``btx128``
       in runs r25 and r29.
   * - P2
     - A gate opened by a delayed restart copy misses registers that the restart
       loads earlier (the fraction delay line, the ramp counters, the gain and step
       registers), so samples 1 and 2 after an idle gap and the ramp and gain of
       the burst before are used.
     - high
     - No datapath gate was built. The branch filters' stage 1 opens in the cycle
       after the history load that the restart itself makes, and stages 2 and 3
       follow it one cycle apart, the edges on which their inputs change.
     - ``rates`` and ``params`` runs bit-exact at both grades (runs r25 and r29);
       mutants of the new enables in both draws at both grades (runs r28 and r29).
   * - P3
     - From a two-state random start with the synchronized reset low, a register
       with an asynchronous reset behind a new gate gets neither a reset edge nor a
       clock, and a mixer valid that starts at 1 drives the DAC until the first
       burst.
     - medium
     - No register with an asynchronous reset sits behind a new gate: the branch
       filter stages and the SRAM address and data registers have no reset, and the
       enables (``branch_load_q``) are reset and on the free clock.
     - Sign-off's gate-level runs from three random starts and all ones, 24 of 24 at
       each grade, and ``make four-state`` (runs r25 and r29).
   * - P4
     - With the SRAM control registers gated, ``men_q`` and ``wen_q`` stay high
       after a write and the macro rewrites every cycle, and the bank request is
       about ten gate levels deep for a gate enable.
     - medium
     - Only the address and data registers are gated; the enable, write and read
       registers stay on the free clock. The gate enable is the access request,
       about ten levels from registers, which sign-off times like any path.
     - Macro power 0.129 mW in run r23 and 0.092 mW in runs r25 and r29 (power
       breakdown); the gates' setup in sign-off's slack check at both grades,
       +1.861 ns at 7.8125 ns in run r29.

Review of the spectral inversion ECO
------------------------------------

The spectral inversion of release 3.1 (Specification, Spectral inversion, and Release
notes, Release 3.1) was reviewed the same way, with the requirements, the plan and release 3.0's
documents and RTL, working the flag path, back-to-back bursts, resets, the restart
fanout and the ECO's checks. The flag path held in every case worked. The exchange
switches on the second burst's first sample, a flag left from an earlier burst rides
only with zero samples, and the worst restart copy would go from 21 to at most 23
sinks. Release 3.2 lays the inversion out with the RTL instead of the ECO (Release
notes, Release 3.1), so rows E1 and E2 concern only the ECO stage at commit e875212.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The new cells sit beside the DAC output registers at the southwest corner,
       next to the ``clk_sample`` entry and its trunk. In release 1.1's trial (run
       r17t) a router allowed to rework nets rewired 97 signal and 31 clock nets,
       both clock roots and every double-width trunk net among them. Routing alone
       once made symbol bank 3's clock 0.13 ns late (run r22), and that read is
       release 3.0's worst path at 7.8125 ns. The project's own ECO comparison also
       failed every rewired net and every clock net that gained a pin, so even a
       clean ECO that adds flops would have failed it.
     - medium
     - Only new nets and nets whose connections change are routed, and every other
       net keeps its wiring, held while the router works. The ECO is judged by
       sign-off's frozen check against release 3.0's routed database and a goal on
       ``nets_rerouted``, and the project's comparison, which repeated that check, is
       retired.
     - Sign-off's ``frozen`` check and its goals (``cells_moved``, ``cells_added``,
       ``nets_rerouted``) under ``signoff/btx_eco.toml`` and
       ``signoff/btx128_eco.toml``. The clock report on the ECO database.
   * - E2
     - The plan listed fill and repair buffers under the frozen table's ``except``.
       The frozen check counts no fill, its logic and placement items allow added
       buffers, and an ``except`` entry that matches nothing fails, as release 1.1's
       trial did on a fill entry alone (run r17t).
     - low
     - ``except`` lists only what the first frozen run prints as failing, and the
       ECO script generates it from its own list of added sinks.
     - Sign-off's ``frozen`` check under ``signoff/btx_eco.toml`` and
       ``signoff/btx128_eco.toml``.
