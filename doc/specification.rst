Quillota-DEMOD specification
============================

Quillota-DEMOD is the demodulator of one polarization of a licensed-band microwave modem. It takes four branches of T/2 samples, aligns them, equalizes each branch with a fractionally spaced equalizer and sums the four outputs into one combined symbol. The combined symbol is derotated by a decision-directed carrier loop, sliced for square QAM of 4 to 1024 points and sent to the LDPC decoder as a 24-bit soft symbol. One error term adapts every tap by LMS. A Mueller and Muller timing detector drives a 16-bit steering word to the sampling-clock synthesizer. Configuration and status travel as packets on a 16-bit valid and ready stream in each direction.

The block is one flat level named ``demod``, implemented in IHP SG13G2 at 133 MHz with eight kit SRAMs in an L-shaped outline. The ports and the register map are given in the interface specification (Quillota-DEMOD interface). This document defines the function exactly enough that the reference model in ``model/`` and the RTL agree bit for bit and cycle for cycle at the ports.

Branches and sizes
------------------

.. list-table::
   :header-rows: 1

   * - branch
     - index b
     - input ports
     - clock
   * - co-polar main
     - 0
     - ``cp_main_valid``, ``cp_main_data``
     - ``clk_core``
   * - co-polar diversity
     - 1
     - ``cp_div_valid``, ``cp_div_data``
     - ``clk_core``
   * - cross-polar main
     - 2
     - ``xp_main_valid``, ``xp_main_data``
     - ``clk_xpol``
   * - cross-polar diversity
     - 3
     - ``xp_div_valid``, ``xp_div_data``
     - ``clk_xpol``

``TAPS`` is the number of taps per branch, a constant of the package ``demod_pkg``. It is 4, 8 or 12, and the design is built with ``TAPS`` = 4, the value that came nearest the planned 31,000 cells at the first synthesis (41,030 cells at 4 taps, 52,999 at 8 and 65,247 at 12, run ``synth-1``). The engine has ``TILES`` = ``TAPS``/4 tiles. Each branch keeps a sample line of ``TAPS`` + 4 samples. At 4 taps the engine is one tile, and the updater reaches into the four tail positions of the line.

Number formats
--------------

Every quantity is a two's complement integer. Complex values have an I and a Q part of the same width. In the formulas below, ``>>>`` is an arithmetic right shift that rounds toward minus infinity, ``sat(v, n)`` clamps ``v`` to the range of an ``n``-bit signed integer, and ``rnd(v, n)`` is ``(v + 2^(n-1)) >>> n``.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits per part
     - note
   * - input sample x
     - 10
     - I in data bits [19:10], Q in [9:0]
   * - tap w
     - 16
     - 16384 is a gain of one
   * - combined symbol y, derotated symbol z
     - 12
     - the decision grid spans -1024 to 1024
   * - decision d, error e
     - 12
     -
   * - rotator coefficient (c, s)
     - 12
     - 2047 is a gain of one
   * - soft symbol
     - 12
     - ``soft_data`` holds z, I in [23:12]

Frames and slots
----------------

The engine produces one symbol per frame. A frame starts in a cycle F chosen by the frame sequencer (below), and frames start at least 16 cycles apart. At each frame start every present branch takes its two oldest buffered samples into its sample line. Position 0 of a line holds the newest sample. The shift moves position p to p + 2, the older of the two new samples goes to position 1 and the newer to position 0. A branch that is not present in a frame shifts in two zero samples instead.

Within a frame, slot k (0 to 15) of tile j serves branch b = k / 4 (integer division) and tap t = 4j + (k mod 4). Every tile handles its 16 pairs in the same slot order, so the engine reads, and later writes, the same slot of every tile in the same cycle.

Combined symbol
---------------

For frame n, with x(b, p) the line of branch b at that frame and w(b, p) the taps as read by the engine (see Tap update and the delay D),

``acc = sum over present b, p < TAPS of w(b, p) * x(b, p)`` (complex, exact)

``y = sat(rnd(acc, 13), 12)`` for each part.

A tap of one (16384) on one branch therefore gives y = 2x.

Carrier derotation
------------------

The NCO phase is a 32-bit unsigned accumulator ``phase``. Its upper ten bits address a table of 1024 points:

``c(k) = floor(2047 cos(2 pi k / 1024) + 0.5)``, ``s(k) = floor(2047 sin(2 pi k / 1024) + 0.5)``, with ``k = phase[31:22]``.

The derotated symbol is ``z = y * conj(c + js)``, rounded:

``z_i = sat(rnd(y_i c + y_q s, 11), 12)``, ``z_q = sat(rnd(y_q c - y_i s, 11), 12)``.

Symbol n uses the phase left by the loop update of symbol n-1. The phase is zero after reset.

Slicer
------

A decision of order ``q`` (bits per axis, 1 to 5, so 4 to 1024 points) is made on each part ``v`` of z:

``k = clamp((v + 1024) >>> (11 - q), 0, 2^q - 1)``

``d = (2k + 1) * 2^(10 - q) - 1024``

``e = sat(v - d, 12)``

Two decisions are made on every symbol. The adaptation decision ``d_a`` uses the configured order ``ORDER`` in TRACK and FADE. In ACQUIRE it is a reduced 4-point decision, ``d = ACQ_LEVEL`` when ``v >= 0`` and ``-ACQ_LEVEL`` otherwise, for each part. Its error ``e_a = sat(v - d, 12)`` drives the taps and both loops. ``ACQ_LEVEL`` is the amplitude at which LMS with sign decisions settles for the configured constellation, ``E[a^2] / E|a|`` per axis, which is ``(2/3) * 2^(10-q) * (L - 1/L)`` for L = 2^q levels per axis: 512, 640, 672, 680 and 682 for 4 to 1024 points. ``MU`` and the loop gains serve both ACQUIRE and TRACK. At 1024 points the reduced decisions keep the error level above the reset value of ``LOCK_THRESHOLD``, so a controller that acquires at 1024 points raises ``LOCK_THRESHOLD`` and writes the tracking gains once TRACK is reached. The monitor decision ``d_m`` always uses ``ORDER``; its error ``e_m`` feeds only the error monitor.

The soft symbol of frame n is z, sent on ``soft_data`` with ``soft_valid`` high for one cycle.

Tap update
----------

The adaptation error is rotated back to the equalizer's frame:

``g_i = sat(rnd(e_a,i c - e_a,q s, 11), 12)``, ``g_q = sat(rnd(e_a,q c + e_a,i s, 11), 12)``

using the same (c, s) as the derotation of that symbol. For each branch b and tap p, with x the line of frame n,

``u_i = g_i x_i + g_q x_q``, ``u_q = g_q x_i - g_i x_q``

``w_new = sat(w_old - rnd(u, MU), 16)`` for each part, where ``MU`` is 1 to 31.

The new value is written only when the branch was present in frame n, ``CTRL.ADAPT`` is 1 and the state governing symbol n is ACQUIRE or TRACK. Otherwise the tap keeps its value. The value that a slot writes or keeps is its window value.

Update window
-------------

Every symbol has an update window of 16 slots. In it, the tap of slot k of every tile takes its window value, which is chosen in this order of priority:

1. a pending configuration tap load for this tap (interface, tap access),
2. the snapshot value, when this symbol performs a restore,
3. the LMS result above, when adaptation is allowed,
4. the old value.

Timing
------

Cycle F is the cycle in which the frame sequencer starts frame n. Cycle c0 = F + 26 is the cycle in which y is available. The port timing and the loop budgets follow from the table below. "Visible in cycle t" means that a register holds the new value from cycle t onward.

.. list-table::
   :header-rows: 1

   * - event of symbol n
     - cycle
   * - frame start (samples leave the buffers)
     - F
   * - tap of slot k read by the MAC units
     - F + 6 + k
   * - combined symbol y visible
     - c0 = F + 26
   * - derotated z visible
     - c0 + 2
   * - decisions and errors visible, ``soft_valid`` high with z on ``soft_data``
     - c0 + 3
   * - error monitor, state and snapshot pointers visible
     - c0 + 5
   * - carrier integrator visible
     - c0 + 6
   * - rotated-back error g at the tiles
     - c0 + 6
   * - new NCO table output at the derotator (loop limit c0 + 9)
     - c0 + 9
   * - timing integrator and ``steer_word`` visible
     - c0 + 12
   * - tap of slot k written (visible), last at c0 + 25 (limit c0 + 26)
     - c0 + 10 + k

The carrier loop from derotator input back to derotator phase therefore takes 9 cycles, which is its limit, and the last tap is written 25 cycles after the combined output.

The update delay D
------------------

A tap written for symbol n is visible to the MAC read of frame m when F(m) + 6 + k >= c0(n) + 10 + k, that is when F(m) - F(n) >= 30. The slot index cancels, so every tap of a frame sees the same updates. Since frames start at least 16 cycles apart, frame n+2 always sees the update of symbol n, and frame n+1 sees it only when it starts 30 or more cycles after frame n. The update of symbol n therefore first acts on symbol n + D, with

* D = 1 when F(n+1) - F(n) >= 30,
* D = 2 otherwise.

The model follows the same frame starts, so the rule holds for irregular input as well.

The updater of symbol n reads the samples that formed symbol n. By the time it reads slot k, the line may have shifted s = 0, 1 or 2 more times, so it reads position p + 2s. The line holds ``TAPS`` + 4 samples for this reason, and the updater of tile j also reads the first four positions of tile j + 1 (the last tile reads the four tail positions).

Configuration sampling
----------------------

The data path uses the configuration registers as they stand in cycle c0 of each symbol (``ORDER``, ``ACQ_LEVEL``, ``CTRL.ADAPT``, ``MU``, loop gains, ``AVG``, ``RESTORE_AGE``, ``LOCK_THRESHOLD``, ``FADE_THRESHOLD``, ``ACQ_TIMEOUT``, ``HOLD``, ``SAVE_INTERVAL`` and ``CENTRE``). A write processed in cycle c0 or later applies from the next symbol. The frame sequencer uses ``CTRL.ENABLE``, ``DELAY_b`` and ``STARVE`` as they stand in each cycle.

Carrier loop
------------

For each symbol, with the adaptation decision d_a:

``pd = z_q d_a,i - z_i d_a,q`` (25 bits)

In ACQUIRE and TRACK:

``integ_c = sat(integ_c + ((pd * 4096) >>> KI), 32)``

``phase = (phase + integ_c + ((pd * 4096) >>> KP)) mod 2^32``

In FADE the integrator holds and ``phase = (phase + integ_c) mod 2^32``. ``KP`` and ``KI`` are the gain shifts in ``CARRIER_GAIN``. The integrator takes its new value at the end of cycle c0 + 5 and the phase at the end of cycle c0 + 6, from the integrator as it stands in that cycle. A write to ``CARRIER_FREQ`` sets ``integ_c = value * 65536`` at the end of the cycle in which it is processed. When it falls in cycle c0 + 5 the write wins over the loop, and the phase update then adds the written value.

Timing loop
-----------

The Mueller and Muller detector works on consecutive symbols (n-1, n) in processing order, with z and d_a of symbol n-1 taken as zero for the first symbol after reset:

``ted = (z_i(n) d_i(n-1) + z_q(n) d_q(n-1)) - (z_i(n-1) d_i(n) + z_q(n-1) d_q(n))``

A centring term keeps the tap peak of the co-polar main branch in the middle of its span. From the window values of branch 0 in the latest completed update window (that of symbol n-1, zero before the first), with ``|w| = |w_i| + |w_q|``:

``centre = sum over k = 1 to TAPS/2 - 1 of (|w(0, TAPS/2 - k)| - |w(0, TAPS/2 + k)|)``

The middle of the span is tap ``TAPS/2``, where the reset peak stands, and the taps are taken in pairs about it, so tap 0, which has no partner, is left out with the middle tap. A peak that has drifted toward the early taps means that the samples come early, and the term then raises ``integ_t`` as the detector does for early samples, so both terms move the sampling clock the same way.

``cterm = 0`` when ``CENTRE`` is 0, otherwise ``centre * 2^(CENTRE - 1)``, with ``CENTRE`` at most 8.

In ACQUIRE and TRACK:

``integ_t = sat(integ_t + (ted >>> TI) + cterm, 32)``

``ctrl_t = sat(integ_t + (ted >>> TP), 32)``

In FADE, ``integ_t`` holds and ``ctrl_t = integ_t``. ``steer_word = ctrl_t[31:16]``. ``TP`` and ``TI`` are the shifts in ``TIMING_GAIN``. The integrator and ``steer_word`` take their new values at the end of cycle c0 + 11. A write to ``TIMING_INTEG`` sets ``integ_t = value * 65536`` at the end of the cycle in which it is processed. When it falls in cycle c0 + 11 the write wins over the loop, and ``ctrl_t`` is computed from the written value. ``steer_word`` changes only in cycle c0 + 12 of a symbol.

Error monitor and states
------------------------

The monitor averages the power of the monitor error, ``p = e_m,i^2 + e_m,q^2``:

``avg = avg + ((p - avg) >>> AVG)``

``avg`` is 24 bits and starts at 2^23 after reset and on every entry to ACQUIRE. The comparisons use ``level = min(avg, 65535)``, so the level resolves the small error powers of 1024 points (a decision error spread evenly over one cell gives 682).

The demodulator is in one of three states. The state after the monitor step of symbol n-1 governs symbol n (its decisions, its taps and its loop updates). The monitor step of symbol n happens in cycle c0 + 4 and does the following, in this order, using the state S that governed symbol n:

1. Snapshot save: if S is TRACK, the save counter advances. When it reaches or passes ``SAVE_INTERVAL`` (taken as 1 when zero) it returns to zero and the window values of symbol n are saved as the new newest snapshot. The counter is zero in every other state. The three counters are 16 bits wide and saturate.
2. ``avg`` is updated with p of symbol n.
3. The state changes:

   * a pending restore command, in any state: to FADE (from FADE this counts as a new entry). A command processed in cycle w is pending from cycle w + 1,
   * ACQUIRE: to TRACK when ``level < LOCK_THRESHOLD``. Otherwise the acquisition counter advances, and when ``ACQ_TIMEOUT`` is not zero and the counter reaches or passes it, to FADE.
   * TRACK: to FADE when ``level > FADE_THRESHOLD``.
   * FADE: the hold counter advances, and when it reaches or passes ``HOLD`` (taken as 1 when zero), to ACQUIRE.

On entry to FADE the hold counter returns to zero and a restore is prepared for the next symbol. On entry to ACQUIRE the acquisition counter returns to zero and ``avg`` restarts at 2^23. The state after reset is ACQUIRE.

Snapshots and restore
---------------------

Each branch has a ring of snapshots in its own single-port SRAM (``u_snap_0`` to ``u_snap_3``). A snapshot is the set of window values of one symbol. The ring holds 16 entries at ``TAPS`` = 4 or 8 and 10 entries at ``TAPS`` = 12, where an entry takes six 64-bit words. The pointer ``newest`` and the count ``valid`` (saturating at the ring size) are zero after reset, and the first save goes to entry 0.

A restore is prepared on every entry to FADE, including one commanded by ``CTRL.RESTORE``. It selects the entry ``newest - RESTORE_AGE`` (modulo the ring size) when ``valid > RESTORE_AGE``, the oldest valid entry when ``0 < valid <= RESTORE_AGE``, and nothing when ``valid`` is 0. The selection is made in the monitor step that enters FADE, after that step's save. The restore is performed in the update window of the next symbol, in which every tap of every branch takes its saved value (unless a configuration tap load for that tap is pending). Snapshots are saved only in TRACK, so a long fade never overwrites the taps saved before it. A restore is repeated on every entry to FADE, which includes an acquisition that times out.

Alignment buffers
-----------------

Each branch has an alignment buffer: an SRAM of 256 words, one sample per word, and a four-word register stage behind its read port. The core domain sees a count of samples that are visible and not yet consumed or discarded. A buffer can hold 260 visible samples, 256 in the SRAM and four in the register stage.

At the nominal rate a branch presents one sample every 8 cycles. With one sample of arrival jitter each sample is presented up to 7 cycles before or after its nominal cycle, so at most three samples of a branch arrive in consecutive cycles, and two samples in a row can be 22 cycles apart. The capacity that the buffers guarantee is 259 visible samples, enough for the largest delay of 256 samples, the two samples of the next frame and one sample of arrival jitter. ``DELAY_b`` is clamped to 256 when written.

Samples that the buffer cannot take yet wait in a holding queue in front of it, five samples deep on the co-polar side and six on the cross-polar side. The depth is set by a fade. A running branch at delay 256 can reach 260 samples, with one sample waiting on the co-polar side and two on the cross-polar side, when a frame start is due, because its samples can arrive up to 15 cycles ahead of those of the branch that sets the frame starts, and one sample early. If that branch has just fallen silent, the frame waits until it starves (section Frame sequencer), up to 22 cycles, and the running branch presents up to four more samples in the meantime, three at the nominal rate and one of jitter. A join made under arrival jitter can leave a branch up to about 21 cycles further ahead (section Frame sequencer), which the queues still take, but the offsets of two or more such joins can add up beyond them, and a running branch at delay 256 can then drop a sample when another branch fades.

A co-polar sample presented with ``valid`` high in cycle t is captured by the input register at the end of cycle t and judged in cycle t + 1. It is written at the end of that cycle if the count in cycle t + 1, as it stands before that cycle's restarts, joins and takes, is below 260 or the branch is in FILL, and if the read side has already fetched the SRAM word that it overwrites, that is, if the write pointer is less than 256 words ahead of the SRAM read pointer as it stands at the start of the cycle. Otherwise the sample waits in the holding queue, either until a frame has taken from the branch or because the SRAM has no collision handling and would read the word at the edge at which it is written. The oldest waiting sample goes ahead of the others and of the input register, and it is judged again in each cycle by the same rule. A sample captured while five samples wait is dropped. When a waiting sample is written, the sample captured in the same cycle joins the end of the queue, to be judged in its turn. A sample waits for its word when a frame takes from a branch, or a branch in FILL discards a sample, while the buffer is within one word of full, and it waits for the count while a branch in RUN holds 260 samples. A written sample is visible from the cycle after the one in which it is written, t + 2 when it has not waited, and the SRAM write itself follows a cycle later from a register at the macro pins. A dropped sample is seen in the cycle after the drop, when the drop count has changed and the branch restarts.

A cross-polar sample is captured by its input register at the ``clk_xpol`` edge that ends its cycle and written at the next ``clk_xpol`` edge unless the write side sees the buffer full. Samples that meet a full buffer wait in the holding queue and are written, oldest first and ahead of the input register, one at each edge at which the buffer is not full. A sample captured while six samples wait is dropped. The write pointer is Gray coded and passes through a two-stage synchronizer into ``clk_core``. The sample becomes visible in the ``clk_core`` cycle that follows the third ``clk_core`` rising edge strictly after the write edge: two edges for the synchronizer and one for a register that decodes the Gray pointer into the arrival count, so that no frame decision depends on a synchronizer output through logic in the same cycle.

The SRAM read pointer of every buffer advances at the end of every cycle in which the register stage, counting a read in flight, holds fewer than four samples and a visible sample is not yet in it, and it moves up to the oldest kept sample at the end of the cycle after the one in which a take, a join or any other discard passes it. A read reaches the SRAM at the end of the cycle after the one in which the pointer passes its word. A frame takes its samples from the register stage, or reads them from the SRAM in the two cycles after its start if they are not yet in it, and the samples reach the sample line before the first slot reads them. In the cross-polar buffers a released pointer follows the SRAM read pointer by at most one word per cycle, stepping toward it as it stands in that cycle, because a discard can move the read pointer by many words. Only the released pointer is Gray coded and passed to ``clk_xpol`` through a two-stage synchronizer. The write side sees the buffer full when the write pointer less the synchronized released pointer is 256 or more. The released pointer lags the read pointer, so the full flag is conservative, and the write side sees a freed word some cycles after the core frees it. The holding queue keeps the samples that arrive in the meantime.

A dropped sample increments the branch's drop count (``DROP_b``, eight bits, wrapping). The cross-polar drop counts are kept in ``clk_xpol`` as Gray codes and are seen in ``clk_core`` through synchronizers, with the same delay as the write pointer.

A branch in FILL gains two samples between frames, and it joins only at a frame start at which its slack is at least the reference slack m. At delay 256 with m = 3 it therefore needs 259 samples at that frame start, and it must keep taking samples while it waits. A branch in FILL keeps its newest samples and discards its oldest, which a join would discard in any case, so the alignment that the join sets is unchanged. A co-polar branch in FILL keeps every sample, and in a cycle in which it writes one judged at a count of 259 or more it discards its oldest sample, unless it joins a frame in that cycle. The cross-polar write side cannot see the branch state, so a cross-polar branch in FILL discards its oldest sample in every cycle in which its count, with the samples that become visible in that cycle, is 260 or more, unless it joins a frame in that cycle. A co-polar branch in FILL therefore joins at a reference slack of at most 259 - ``DELAY_b``. A cross-polar one joins at up to 260 - ``DELAY_b`` when its 260th sample becomes visible in the frame start itself, and otherwise at up to 259 - ``DELAY_b`` as well. The running branches give up samples when the reference slack is larger (section Frame sequencer).

Frame sequencer
---------------

Each branch is OFF, FILL or RUN in the core domain. A branch is OFF while ``CTRL.ENABLE[b]`` is 0, and the cross-polar branches are also OFF while the ``clk_xpol`` reset is seen in the core domain (section Resets). An OFF branch discards every visible sample. OFF wins over a restart in the same cycle, and an overflow is still counted. A branch leaves OFF to FILL. A branch in FILL collects samples until it joins a frame, and a branch in RUN is present in every frame. The slack of a branch is ``count_b - DELAY_b``.

A restart discards every sample visible in the cycle of the restart and puts the branch in FILL. Samples that become visible in the next cycle are kept. A branch restarts when

* ``DELAY_b`` is written (processed by the configuration port in that cycle),
* ``CTRL.ENABLE[b]`` goes from 0 to 1 (the branch leaves OFF in the cycle after the write),
* its drop count, as seen in the core domain, changes (an overflow, counted in ``OVERFLOW_b``),
* it is in RUN and starves (counted in ``STARVED_b``).

The silence of a branch is the number of cycles since a sample last became visible on it or it last held 259 or more samples, counting the samples that became visible in that cycle. It is zero in the cycle after a restart and saturates at 4095. A full branch gathers no silence, because its samples can wait in the holding queue, and a cross-polar one can wait some cycles more after a take while the released pointer catches up. A branch in RUN starves when its silence reaches 16 ``STARVE`` cycles and 23 cycles (``STARVE`` of zero disables this), or, in a cycle in which some branch in RUN holds 258 or more samples, when its slack is below 2 and its silence is 23 or more. The second rule keeps a silent branch from filling the buffers of the healthy ones. One sample of arrival jitter leaves a co-polar branch silent for at most 21 cycles, and a cross-polar branch for at most 22, because its synchronizer can add a cycle, so neither rule starves a branch whose samples keep coming.

In each cycle t, after the restarts of that cycle have removed their branches from RUN and FILL, a frame starts when at least 16 cycles have passed since the previous start and

* RUN is not empty and every branch in RUN has slack 2 or more, or
* RUN is empty and some branch in FILL has slack 2 or more.

The reference slack m is the least slack in RUN, or, when RUN is empty, the least slack among the FILL branches with slack 2 or more. Every FILL branch with slack m or more joins: it discards its oldest ``slack - m`` samples, moves to RUN and is present in this frame. Every present branch then takes its two oldest samples. The present mask of the frame is RUN after the joins.

Because a joining branch waits until its slack matches that of the running branches, a branch that rejoins after starvation, a restart, a delay change or a reset returns to the alignment that its delay sets. It is met to within one sample (T/2) when the samples come on their nominal cycles, and the offset depends on when the branch's samples become visible relative to the frame start. With one sample of arrival jitter the branch that sets the reference slack and the joining branch can each be a sample off, so the samples that a join pairs can lie up to about 21 cycles apart in their nominal cycles, and the offsets of later joins that take such a branch as their reference add to it.

The running branches build up a backlog while the frames wait for a silent branch, and the frames then resume with that backlog as their reference slack, as late against every branch's samples as the wait made them. A branch in FILL holds at most 259 samples, or 260 at a cross-polar join (section Alignment buffers), so at a large delay it cannot reach that reference slack, and a branch in RUN at delay 256 is left at the buffer's limit. The running branches therefore give up that backlog one symbol per frame while it keeps some branch at 259 samples or more.

The test is made in the cycle that follows each frame start, with the states of that cycle before its restarts and the slacks at its start, that is after the takes of the frame start and without the samples that become visible in it. A branch is full after the frame start when it is in FILL or RUN in that cycle and held 259 or more samples in the frame start, counting the samples that became visible in it and before its own discard in it, without a restart or OFF in the frame start. The running branches hold a backlog from the cycle after one in which a branch in RUN starves, through the first such test cycle in which RUN is empty or some branch in RUN has slack below 2, unless a branch starves in that cycle too. Every branch in RUN discards its oldest sample in the test cycle, and again in the next cycle, in which no frame can start either, when RUN is not empty, every branch in RUN has slack 2 or more, and either the running branches hold a backlog and some branch is full, or some branch in FILL is full after this frame start and was full after the previous one, with no restart or OFF from the previous test cycle up to the cycle before this one. A branch that restarts or is OFF in either cycle discards nothing by this rule. Each such frame start lowers the reference slack of the next frame by two, and the symbol of the two discarded samples is not produced. The running branches keep their alignment to one another, and a branch in FILL joins at the alignment that its delay sets, at a reference slack of 2 or 3 when it holds ``DELAY_b`` + 3 samples. At ``STARVE`` = 8 the frames can resume at a reference slack of 15 to 17, and up to seven symbols are then discarded in as many consecutive frames.

Without a starvation the running branches discard only for a branch in FILL that has stayed full through a whole frame. Arrival jitter alone can raise the reference slack to 4 for a frame or two. A branch in FILL at 259 samples then waits, and it joins at the next frame start unless the reference slack is still above 259 - ``DELAY_b`` there, when the running branches give up one symbol for it. The second form keeps a branch from waiting for good when the running branches' own alignment holds the reference slack above 259 - ``DELAY_b``, and it gives up one symbol for that.

Resets
------

Each clock domain has an active-low reset pin, asserted asynchronously and released through a two-stage reset synchronizer. Logic acts from the third rising edge of its clock after the pin rises. The first ``clk_core`` edge that acts captures the inputs of the cycle before it, so a sample or configuration word presented in that cycle is the first one accepted. ``scan_mode`` bypasses the synchronizers.

A ``clk_core`` reset returns every register of the core to its reset value, empties the co-polar buffers, with their holding queues, and the read side of the cross-polar buffers, and holds the cross-polar write side, with its holding queues, in reset through its own synchronizer in ``clk_xpol``, so cross-polar samples are discarded. The cross-polar inputs stay stopped for two ``clk_xpol`` edges more, through the synchronizer that a ``clk_xpol`` reset also uses. ``cfg_in_ready`` is low and no sample is accepted while the core is in reset. When the reset ends, ``cfg_out`` sends the sync word and a status packet (interface, packets).

A ``clk_xpol`` reset stops the cross-polar input registers through its reset synchronizer and a further two-stage synchronizer in ``clk_xpol``. The inputs are stopped from the cycle that follows the second ``clk_xpol`` rising edge after the pin falls, up to the cycle that follows the fourth such edge after it rises, so even a short pulse stops them for two cycles. A sample offered while they are stopped is dropped and not counted. The core sees the stop through a two-stage synchronizer in ``clk_core``. The cross-polar branches are OFF from the cycle that follows the second ``clk_core`` rising edge after the inputs stop, up to the cycle that follows the second such edge after they restart. A frame that starts before the first OFF cycle includes the cross-polar branches, and a frame that has started keeps its cross-polar samples. While OFF, the cross-polar branches discard every visible sample, which empties both buffers. Samples that wait in the holding queues when the inputs stop are still written as the buffers empty, and the OFF branches discard them. The write pointers, holding queues and drop counts keep their values, because only a ``clk_core`` reset clears them, so no register sees the cross-polar reset pin between its clock edges except those of its reset synchronizer. The core keeps running on the co-polar branches, and the cross-polar branches rejoin through FILL.

Samples offered while their domain is in reset are dropped and not counted.

Modes
-----

In ``func`` both clocks run at 7.518 ns, and ``scan_en`` and ``scan_mode`` are low. In ``shift`` both clocks are driven by the tester from one source at 20 ns, ``scan_en`` and ``scan_mode`` are high, and both reset pins are held inactive. ``scan_mode`` opens every clock gate and bypasses the reset synchronizers. Full scan uses eight chains of nearly equal length, and a chain that passes from ``clk_xpol`` flops to ``clk_core`` flops does so through a lockup latch.

Throughput
----------

With every present branch delivering two samples per 16 cycles, a frame starts every 16 cycles and the demodulator gives one symbol per 16 cycles, 8.31 Mbaud at 133 MHz, or 83 Mbit/s at 1024 points.

Floorplan
---------

The block is an L whose bounding box is twice as wide as tall, with the south-west quarter left to the front end's decimation filters. Utilization is the standard-cell area as placed over the free area, which is the L core less the macro footprints, and the target is 50 %. The frozen RTL placed 0.945 mm2 of cells, so the height is H = 1,300 um and the width 2,600 um, and the reduced outline removes a strip of about 103 um (7 % of the free area) along the east edge. The eight SRAMs stand in two stacks of four, each made of two facing pairs whose pin edges share a channel, in the north-west and south-east quarters. The co-polar inputs enter on the notch's inner edges, the cross-polar inputs, the configuration streams, the steering word and the scan pins on the north edge, and the soft symbols leave on the east edge. The derivation of these sizes, the macro coordinates, the pin positions and the power grid are given in the Quillota-DEMOD floorplan.

Clocking
--------

``clk_core`` enters at the inner corner of the notch, which is near the centre of gravity of the L, and its tree is built from there with the fanout limit of 8 that the kit's Liberty sets. Every tap has its own clock gate (``sg13g2_slgcp_1`` behind ``demod_clock_gate``), enabled in the slot in which the tap is written, so a tap register is clocked at most once per frame. The gates are held open during reset, so the taps take their reset value at a clock edge, and by ``scan_mode`` in test. The SRAM clock pins are clocked about 1.0 ns ahead of the registers around them at the slow corner, which adds margin to the read path, whose slow-corner access time is about 5.3 ns, and removes most of the hold repair at the SRAM inputs. Every SRAM input is therefore driven straight from a flop. The address flops of a snapshot SRAM load only for an access, and its data and mask flops only for a write, so that the four snapshot wrappers, which present the same data, keep flops of their own. ``clk_xpol`` drives a small tree in the north-west quarter, where the cross-polar write logic sits in the channel between the two cross-polar SRAMs.

The two clocks are asynchronous. Gray-coded pointers and drop counts, and single-bit controls, cross only through two-stage synchronizers (``demod_sync``), and the resets through reset synchronizers (``demod_reset_sync``). The constraints bound each crossing with ``set_max_delay -ignore_clock_latency`` of 7.5 ns and remove its hold check. In ``shift`` both clocks come from the tester, and a scan chain that passes from ``clk_xpol`` flops to ``clk_core`` flops does so through a lockup latch.
