Quillota-DEMOD design review
============================

The plan was reviewed twice by readers who had no part in it and were given only the requirements and the plan, and its later changes to the SRAM clocking, the snapshot wrapper, the placement of the SRAM pin flops, the alignment buffers, the frame sequencer's backlog discard and the fade mend once more. Each finding below is a failing case that was worked through the plan, with the fix that the specification now carries and the testbench run or flow check that covers it. Run names are the cases of the testbench (Quillota-DEMOD verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - With 8 taps the updater of symbol n runs while frames n+1 and n+2 shift the line, so the sample that formed tap p sits at position p+2 or p+4. A line of only ``TAPS`` samples has lost it, and the update is not the LMS gradient.
     - high
     - The line holds ``TAPS`` + 4 samples. The updater reads position p + 2s, s being the shifts since symbol n, and tile j reaches into the first four positions of tile j+1.
     - ``workload`` and every other run compare each soft symbol bit for bit with the model with adaptation on (over 2,000 symbols in ``workload``). Mutants of the updater's select.
   * - A frame that starts late reads every tap after the update of the previous symbol, a frame that starts on time reads before it. A model with a fixed update delay disagrees with the RTL on irregular input.
     - medium
     - The specification states the delay D as a rule of the frame-start gap (D = 1 at a gap of 30 cycles or more, else 2), and the model follows the same frame starts.
     - ``irregular``, with gaps on both sides of 30 cycles.
   * - A buffer of 256 words cannot hold a delay of 256 samples plus the two samples of a frame, and a delay of 255 or 256 never starts a frame.
     - medium
     - A four-word register stage behind the read port gives a capacity of 259 visible samples. ``DELAY_b`` is clamped to 256.
     - ``max_delay`` (delay 256 with no drop, and a write above 256 read back as 256).
   * - With 4-point decisions on a 1024-QAM signal the error floor is about -6 dB whatever the residual interference, so the switch to tracking cannot see convergence.
     - high
     - The monitor always measures the error against decisions of the configured order, through a second decision path that feeds only the monitor.
     - ``acquire``.
   * - One silent branch stops every frame, the other buffers overflow, and after the outage the branches stay misaligned.
     - high
     - A branch that stays silent for a configured number of frame periods starves, leaves the start condition and restarts its buffer, and rejoins through FILL. An overflow restarts a buffer as well.
     - ``starve``, ``pause``.
   * - After a fade the taps are restored, but adaptation resumes only when the error recovers, which a residual carrier offset can prevent for good.
     - high
     - In FADE the carrier integrator holds and the taps are restored. After a configured hold time acquisition restarts from the restored taps with 4-point decisions.
     - ``fade``.
   * - A ``clk_core`` reset in mid-packet leaves the controller holding a data word, which the parser then takes as a header.
     - medium
     - Headers carry a marker, a length and check bits, the parser waits for a valid header, and the end of a reset is announced on ``cfg_out``. The second review tightened this further (below).
     - ``core_reset``.
   * - With utilization counted as cells and macros over the core, removing 7 % of the free area moves 50 % only to 52.8 %, and the first outline was far too large.
     - high
     - Utilization is standard-cell area over the L core less the macro footprints. The outline, the stacks and the reduced strip are derived from that measure.
     - The project's utilization script over the L, and the outline derived in the floorplan from the first placement.
   * - The port table adds up to 183 pins, not 186, and a macro window of 784 um is narrower than the 784.48 um single-port SRAM.
     - low
     - 183 pins, and windows sized from the LEF.
     - The floorplan check in CI (pin sides and count).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - A branch that rejoins after starvation meets running branches that built up a backlog while frames waited for it, so it pairs its samples with older ones for good.
     - high
     - A joining branch waits until its slack (count less delay) reaches the least slack of the running branches and discards its surplus, so it returns to the alignment that its delay sets.
     - ``starve``.
   * - A pause on a cross-polar input fills a co-polar buffer at delay 256 before the starvation time-out, and the overflow restarts the healthy branch.
     - high
     - When a running buffer holds 258 samples, every running branch that blocks the frame and has been silent for 16 cycles starves at once.
     - ``pause``.
   * - Nothing holds the sampling phase, because the timing detector reads zero at either T/2 position once the taps have moved, so the tap peak can drift out of the span.
     - medium
     - A centring term from the taps of the co-polar main branch (early taps less late taps, in pairs about the middle tap) enters the timing integrator with a configured gain, in the direction of the timing detector's term for the same sampling error.
     - ``taps`` (both directions of the detector term and of the centring term at every ``TAPS`` value, ``make check-taps``). A drift over the long times that this case needs is not simulated.
   * - A fade longer than the snapshot ring overwrites every good snapshot, because saving continues while acquisition adapts to noise.
     - high
     - Snapshots are saved only in TRACK, a restore follows every entry to FADE including an acquisition time-out, and the timing integrator holds in FADE as well.
     - ``fade``.
   * - A core reset in mid-packet breaks the framing in both directions, since any data word can equal a valid header.
     - high
     - A reserved SYNC word, escaped inside packets, starts the framing. After a reset ``cfg_out`` sends SYNC before the status packet, and the parser drops every word until it receives SYNC.
     - ``core_reset``, ``config``.
   * - Writing an alignment delay during traffic changes only the latency, because both buffers keep their contents.
     - medium
     - A write to ``DELAY_b`` restarts the branch, which rejoins by the slack rule.
     - ``max_delay``.

Review of the closure changes
-----------------------------

This review covered the SRAM clocks 1.0 ns ahead of the registers, the snapshot wrapper's load enables and the SRAM
pin flops held in their channels, with the runs eco-4 and reduced-3 as far as they had gone. Where a fix is not yet
in the flow, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The clock tree stage weighs distance against arrival when it picks the tap of an SRAM clock, and picked taps at 1.42 to 1.45 ns for a target of 1.23 ns in eco-4, so the lead is about 0.8 ns, and 0.67 to 0.75 ns on some SRAMs of reduced-3. With a 0.36 ns clock-to-output and 1.03 ns of hold at slow, a data input then misses hold by about 0.04 to 0.15 ns and needs hold buffers.
     - medium
     - Not yet in the flow. The tap is to be chosen by the pin's estimated arrival after the two buffers are placed, moving to an earlier tap while the lead is under 0.95 ns, and the stage is to fail when a ``clk_core`` SRAM pin leads by less than 0.9 ns at slow.
     - The clock report's SRAM rows after the tree and at sign-off.
   * - The tap search follows every buffer, including the SRAM clock buffers made earlier in the same loop, so later SRAM clocks hang on an earlier SRAM's branch: in reduced-3 five clock pins of three SRAMs hang on ``u_snap_2``'s branch, behind three buffers instead of two.
     - medium
     - Not yet in the flow. The taps are to be collected once from the built tree before any SRAM buffer is added.
     - The clock tree stage's log, one line for each SRAM clock pin.
   * - With the flops held in the channels, the reduced outline's global routing does not remove its overflow beside the south stack (4,614 after five iterations, reduced-3). With four taps only snapshot bits 0 to 31 are used, whose pins lie within 360 um of the macros' west ends, so those flops crowd the west mouth.
     - high
     - The flow holds no flops since 21a7319 (``DEMOD_HOLD_SRAM_FLOPS`` = 0), because in the base outline too the held flops cost more than they gained (eco-4). Holding at the channel's mouth was not tried.
     - reduced-3's global routing.
   * - The documents gave the ``clk_xpol`` SRAM clocks only about 0.4 ns of lead and a read as 5.15 ns, but after the tree the clock report gives a ``clk_xpol`` mean of 1.41 ns (base) and 1.39 ns (reduced) with leads of 0.63 to 0.76 ns, and the two-port SRAMs read in 5.25 to 5.57 ns at slow.
     - low
     - The floorplan document now gives the figures from the logs and the Liberty views.
     - The clock report after the tree.


Faults found in release 1.2
---------------------------

These faults were found in the design of release 1.2, each by a failing case. Their fixes changed the RTL, the specification and the reference model, and both outlines were laid out again.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - All four branches run, and ``rst_xpol_n`` falls one to five cycles after a frame start. The core side of both cross-polar buffers, including the registers that hold the frame's samples until the line shift, is reset at once, so the symbol is formed with the cross-polar samples at zero. The same asynchronous reset reaches the frame sequencer's start decision and the registers that follow it, which can capture it at different times or go metastable.
     - high
     - A cross-polar reset stops only the cross-polar input registers, through synchronizers in ``clk_xpol``, and the core sees the stop through a two-stage synchronizer. The write pointers and drop counts keep their values, and the OFF branches discard every visible sample. A frame that has started keeps its samples.
     - ``xpol_reset`` (a reset falling in each cycle from F - 3 to F + 8 around a frame start, every soft symbol compared with the model).
   * - The co-polar branches at ``DELAY_b`` = 256 wait in FILL for a frame start while running cross-polar branches set the reference slack. They join holding 259 samples, and the sample judged in the same cycle is dropped against that count, so the branches restart every 2,000 cycles and never contribute.
     - high
     - A co-polar sample that finds 260 samples in a branch in RUN waits in the holding queue for the next take, and only a sample captured while the queue is full is dropped (Alignment buffers).
     - ``max_delay`` (co-polar branches at delay 256 joining running cross-polar branches at 16 arrival phases, and the reverse).
   * - At ``TAPS`` = 12 a snapshot slot was rounded up to two 64-bit words, so an entry took eight words and the ring held 8 entries where 10 are asked for.
     - medium
     - An entry takes six words at 12 taps, the third tiles of two slots sharing a word, and the ring holds 10 entries. The selection wraps modulo the ring size.
     - ``taps`` and ``fade`` at every ``TAPS`` value (``make check-taps``).
   * - For the same sampling error the centring term and the Mueller and Muller term moved ``integ_t`` in opposite directions, and the reset peak at ``TAPS/2`` counted as late, so with ``CENTRE`` above 0 the term pushed the sampling phase from reset onward.
     - high
     - The centring term counts the early taps less the late ones, in pairs about tap ``TAPS/2`` (next section).
     - ``taps`` at every ``TAPS`` value (``make check-taps``).

Review of the fixes
-------------------

The fixes above were reviewed by a reader who had no part in them and was given only the requirements and the plan. The last row was found while the first was worked through.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The running branches start their frames with slack 3 (a stable state once the branch that paced them has left). A branch at ``DELAY_b`` = 256 in FILL holds 258 samples at one frame, which is too few to join, and then 259 and 260 before the next, so it overflows and restarts every 2,080 cycles for half of the arrival phases. The cross-polar write side fills in the same way.
     - high
     - A branch in FILL keeps its newest samples and discards its oldest, which the join would discard in any case (next section).
     - ``pause`` and ``starve`` (16 joins each of co-polar and cross-polar main at delay 256 with the frames at slack 3, one at each arrival phase).
   * - A pulse on ``rst_xpol_n`` shorter than a ``clk_core`` cycle clears a cross-polar input register but is never seen by the core, so the branch loses a sample and stays one sample off its alignment.
     - medium
     - The core synchronizes the stopped state of the cross-polar inputs, not the pin. A reset synchronizer and a two-stage synchronizer in ``clk_xpol`` stop the inputs for at least two ``clk_xpol`` cycles, which the core always sees.
     - ``xpol_reset`` (a pulse of one ``clk_xpol`` cycle).
   * - The centring term left out only tap ``TAPS/2``, so the early half had one tap more than the late half, and a response symmetric about the reset peak still moved ``integ_t``.
     - medium
     - The taps are taken in pairs about tap ``TAPS/2``, and tap 0 is left out as well.
     - ``taps`` at every ``TAPS`` value.
   * - A restart of a branch that is OFF in the same cycle (a drop seen after ``CTRL.ENABLE`` is cleared, or during a cross-polar reset) was not defined.
     - low
     - OFF wins, and the overflow is still counted (Frame sequencer).
     - Not covered: in ``xpol_reset`` every drop is seen before the reset, while the branches still run.
   * - The cross-polar input register was cleared asynchronously by the reset pin while the write pointer and drop count, which it feeds, were no longer reset with it, so a pin edge near a ``clk_xpol`` edge could split their bits.
     - low
     - The input register is stopped through a synchronizer, and everything on the write side is reset by the core reset alone.
     - The crossing check of sign-off.
   * - With the first fix, a sample written only because a frame took from a full co-polar buffer was followed by a sample in the next cycle whose SRAM word was written at the same edge at which the word it replaced was read, which the two-port SRAM does not resolve.
     - high
     - A kept sample is written only once its SRAM word has been read, and waits in the holding queue until then (next section).
     - ``max_delay`` (samples in consecutive cycles at delay 256), and the testbench's SRAM model, which stops a run on a read and a write of one word at one edge.

Review of the alignment buffers at delay 256
--------------------------------------------

Three cases of one cause were found in release 1.3: the buffers could not hold a delay of 256 plus one sample of arrival jitter around a join. The mend was then reviewed by a reader who had no part in it and was given only the requirements and the specification, and the rows from the fourth on are that reader's findings.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The running branches start their frames with slack 3. Co-polar main restarts at delay 256, reaches 259 samples in FILL eight cycles after a frame start at which it held 258, and its next sample is dropped before the next frame, so it restarts and never joins at 8 of 16 arrival phases.
     - high
     - A co-polar branch in FILL writes every sample and discards its oldest in the cycle in which it writes one at 259 or more, unless it joins in that cycle. A cross-polar one discards its oldest in every cycle in which its count with that cycle's arrivals is 260 or more.
     - ``pause`` (16 joins at slack 3).
   * - Cross-polar main at delay 256 joins with 259 or 260 samples and one more written. The released pointer of the frame's take reaches the write side some cycles later, and the next sample meets a full buffer and is dropped, at 7 of 16 arrival phases.
     - high
     - A sample that meets a full buffer waits in the holding queue.
     - ``starve`` (16 joins at slack 3).
   * - Co-polar main joins from FILL with 259 samples, and its sample due seven cycles after the frame start comes in the start itself. It is judged in the next cycle with 257 samples visible and dropped, because a sample after one written at 259 was always dropped.
     - high
     - The sample waits in the holding queue until its SRAM word has been read, and is then written.
     - ``pause`` (the early sample at the join).
   * - A co-polar branch in RUN at delay 256 with the frames at slack 3 holds 259 samples before each frame start, and a sample of its own that comes one cycle early is dropped, while a cross-polar branch holds 260 there.
     - high
     - A co-polar branch in RUN holds 260 samples, which the SRAM and the register stage hold, and a sample that finds 260 waits in the holding queue for the next take.
     - Probes of samples moved by 1 or 7 cycles around the joins, on the reference model and in part on the RTL (verification, Known gaps). No testbench case.
   * - A cross-polar branch in FILL at the limit frees a word about nine ``clk_xpol`` cycles after the write that filled it, longer than the eight-cycle sample spacing, so with one early sample a later sample is dropped.
     - high
     - The cross-polar discard in FILL counts the arrivals of its own cycle, one cycle sooner, and the write side has a holding queue.
     - The same probes. No testbench case.
   * - The reference slack can reach 4 after RUN has emptied, if a FILL branch with slack 4 starts a frame. A branch at delay 256 then needs 260 samples at a frame start to join.
     - medium
     - The running branches discard their backlog, one symbol per frame, while a branch in FILL waits at 259 samples (Frame sequencer, next section).
     - ``empty_run``.
   * - One sample of arrival jitter, the read latency behind a frame's take, what a cross-polar reset does to a held sample and the outcome of the two SRAM ports on one word were not stated, or were stated for the cross-polar buffers only.
     - low
     - The specification states each (Alignment buffers, Resets) and the interface the outcome on one word.
     - Documents only.

Review of the backlog discard
-----------------------------

A branch at delay 256 that starved in a fade could not rejoin in release 1.3, because the frames resumed with the backlog that the other branches had built while it held them back. The mend, the backlog discard of the frame sequencer, was reviewed by a reader who had no part in it and was given only the requirements and the specification, and the rows from the second on are that reader's findings.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Co-polar main at delay 256, ``STARVE`` 2, fades for about 100 cycles and starves 32 cycles after its last sample. The frames resume with the other three branches at slack 5 (15 to 17 at ``STARVE`` 8), and in FILL it holds at most 259 samples, so it never joins. At ``STARVE`` 8 a branch at delay 249 or 250 is lost the same way, and cross-polar main at delay 256 too.
     - high
     - While a branch in FILL waits at 259 samples, the running branches discard two samples after each frame start, one symbol, until it joins (Frame sequencer).
     - ``starve``, parts ``rejoin_2`` and ``rejoin_8``.
   * - The first form of the discard read the waiting branch's count in the cycle after the frame start. A co-polar branch whose samples arrive one cycle after the others' writes the sample judged in the frame start at 259 and discards its oldest in that cycle, so it read 258 there, the running branches never discarded and the branch never joined, at delay 250 to 256.
     - high
     - The test takes the count of the frame start, with its arrivals and before the branch's own discard.
     - ``starve``, part ``rejoin_phases`` (all eight arrival phases).
   * - A running branch whose samples come 7 cycles early and then 7 cycles late, within one sample of arrival jitter, is silent for 22 cycles. When a branch in RUN holds 258 samples, a branch with slack below 2 and 16 cycles of silence starves, so it starves and loses its samples. This rule is older than the discard, which makes it more frequent because branches rejoin sooner.
     - medium
     - Both rules need 23 cycles of silence, and the holding queues take what a running branch gains while a frame waits that long (next section).
     - ``pause``, parts ``swing_cp`` and ``swing_xp``.
   * - A waiting branch that is restarted by a ``DELAY_b`` write in the cycle after the frame start still makes the running branches discard, which costs one symbol. A branch turned OFF in that cycle does not.
     - low
     - None. The specification states that the test uses the states before the restarts of the cycle.
     - Not covered.

Review of the fade mend
-----------------------

Release 1.4 lost data in three cases within one sample of arrival jitter beside a branch at delay 256. The mend changed the starvation rules, the backlog discard and the holding queues (Alignment buffers and Frame sequencer in the specification). It was then reviewed by a reader who had no part in it and was given only the requirements and the specification, and the rows from the fourth on are that reader's findings.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - A branch whose sample comes 5 or 7 cycles early and the next one 7 cycles late is silent for 22 cycles, and beside a branch at delay 256 that holds 258 samples it starved by the rule of 16 cycles of silence and lost two samples.
     - high
     - Both starvation rules need 23 cycles of silence.
     - ``pause``, parts ``swing_cp`` and ``swing_xp``.
   * - The backlog discard acted on the first frame start at which a FILL branch held 259 samples, whatever raised the reference slack, so a slack of 4 that early samples made for one frame cost a symbol while a branch refilled at delay 256.
     - medium
     - The discard needs a backlog, which only a starvation starts, or a FILL branch that stays full for a whole frame.
     - ``max_delay``, parts ``early_cp`` and ``early_xp``.
   * - A frame that waits for a fading branch until it starves leaves every running branch a sample or two fuller, and nothing lowered that backlog unless a FILL branch waited. A running branch at delay 256 then sat at 260 samples, and a sample of its own that came early was dropped and the branch restarted. With the silence limit at 23 cycles the wait is longer, and a running branch can present four more samples in it than its buffer holds.
     - high
     - The discard also acts while a running branch is full, and the holding queues are five samples deep on the co-polar side and six on the cross-polar side.
     - ``pause``, parts ``fades_cp``, ``fades_xp`` and ``fades_mixed``, and ``model/fade_probe.py`` on the reference model (verification, Known gaps).
   * - A healthy branch whose samples wait in the holding queue gathers silence. After a backlog discard a cross-polar branch at delay 256 is left at slack 0 while the released pointer catches up, reaches 26 cycles of silence and starves by the rule of 258 samples. At ``STARVE`` 1 or 2 a co-polar branch at 260 samples with samples waiting starves before the branch that faded.
     - high
     - Silence restarts in every cycle in which the branch holds 259 or more samples.
     - ``orders``, parts ``held_1``, ``held_2`` and ``held_8``.
   * - With the discard tied to a starvation, a FILL branch at delay 256 never joins after a restart that is not a starvation (a ``DELAY_b`` write, an ``ENABLE`` toggle or an overflow) when the only running branch joined about 21 cycles ahead of its nominal alignment and holds 260 samples at every frame start, so the reference slack stays at 4.
     - high
     - A FILL branch that is full after two frame starts in a row starts the discard without a backlog. A reference slack of 4 that lasts one frame still costs nothing.
     - ``orders``, parts ``refill_cp`` and ``refill_xp``.
   * - Under arrival jitter a join is met only to within about 21 cycles, not one sample, and the offsets of two joins can add. Co-polar main then leads co-polar diversity by 35 cycles, holds 260 samples at every frame start with three or four samples waiting, and drops a sample when co-polar diversity fades.
     - medium
     - None in this change. The queues cover the lead that one join under jitter leaves, and the specification states that offsets which several joins add can exceed them. Bounding the spread needs a join that does not take the jitter of the reference branch into the alignment.
     - Not covered. The reference model drops the sample on the reader's input, run as a probe outside the testbench.
   * - The end of the backlog was stated at a frame start, where every running branch has slack 2 or more, so read at that moment it could only end with RUN empty. Which cycle's restarts a full branch excludes was not stated, and the statement that a branch in FILL holds at most 259 samples contradicted the cross-polar rule, which discards only at 260 with the arrivals of the cycle.
     - low
     - The specification states one test cycle for both the backlog's end and the discard, with the states before its restarts, excludes a restart or OFF in the frame start itself, and gives the cross-polar join at 260 - ``DELAY_b``.
     - Documents only.

