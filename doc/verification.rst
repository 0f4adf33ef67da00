Quillota-DEMOD verification
===========================

The reference model in ``model/`` implements the specification cycle by cycle at the ports. It generates the stimulus of every testbench run and the outputs that the RTL must give, and writes them to ``tests/cases/NAME/``. The self-checking testbench ``tb/demod_tb.sv`` replays a case on ``demod`` and compares every soft symbol, steering word and response word with the model.

Time base
---------

Times are integers in picoseconds. Rising edge k of ``clk_core`` is at ``k * core_period``, and rising edge j of ``clk_xpol`` is at ``xpol_offset + j * xpol_period``. Both clocks are high for the first half of their period. The two edge sequences never come within 200 ps of each other in a case. Inputs of ``clk_core`` cycle k, including ``rst_core_n``, are driven 1000 ps after edge k, and inputs of ``clk_xpol`` cycle j, including ``rst_xpol_n``, 1000 ps after its edge j. Both reset pins are low in cycle 0 of their clock.

Case files
----------

Each case folder holds these files, all read with ``$readmemh`` and written with one value per line.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - contents
   * - ``params.hex``
     - parameter (32 bits)
     - 0 core_period, 1 xpol_period, 2 xpol_offset, 3 core cycles, 4 xpol cycles, 5 request words, 6 expected symbols, 7 expected response words, 8 workload flag (1 prints the throughput figure)
   * - ``core.hex``
     - ``clk_core`` cycle (48 bits)
     - [43] ``rst_core_n``, [42] ``cp_main_valid``, [41:22] ``cp_main_data``, [21] ``cp_div_valid``, [20:1] ``cp_div_data``, [0] ``cfg_out_ready``
   * - ``xpol.hex``
     - ``clk_xpol`` cycle (44 bits)
     - [42] ``rst_xpol_n``, [41] ``xp_main_valid``, [40:21] ``xp_main_data``, [20] ``xp_div_valid``, [19:0] ``xp_div_data``
   * - ``requests.hex``
     - request word (48 bits)
     - [47:16] earliest cycle, [15:0] word
   * - ``symbols.hex``
     - expected symbol (72 bits)
     - [71:40] cycle in which ``soft_valid`` is high, [39:16] ``soft_data``, [15:0] ``steer_word`` in that cycle
   * - ``responses.hex``
     - expected response word (16 bits)
     - words on ``cfg_out`` in order

Request word i is offered on ``cfg_in`` from cycle max(earliest_i, a + 1), where a is the cycle in which word i-1 was accepted, and is held until it is accepted. The offer continues through a reset.

Checks
------

The testbench fails a run when

* ``soft_valid`` is high in a cycle that is not the next expected symbol cycle, or ``soft_data`` or ``steer_word`` differs there, or an expected symbol does not come,
* a response word differs, one is missing at the end, or one more arrives,
* ``cfg_in_ready`` is high while ``rst_core_n`` is low,
* ``soft_data`` changes between symbols, ``steer_word`` changes in any cycle other than nine cycles after a ``soft_valid``, or ``cfg_out_data`` changes while ``cfg_out_valid`` is high and the word has not been taken (these three are not checked around a core reset),
* its watchdog of core cycles + 2000 expires.

The two-port SRAMs are simulated with the project's model ``tb/sram_2p_model.v`` in place of the kit's, in sign-off's runs and in the project's checks. It behaves as the kit's model for the ports that the design uses, and it stops the run when one word is read and written less than 1.0 ns apart, which the kit's model would pass with the old data.

The workload run prints ``FIGURE cycles_per_symbol`` as the number of cycles between its first and last symbol divided by the number of symbols less one.

Runs
----

Sign-off allows twelve testbench runs, so the ``max_delay``, ``starve``, ``pause`` and ``orders`` runs chain several cases, each part starting from its own reset of both clocks. The generator checks every part alone, and the chained run must give exactly the symbols and response words of its parts.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - sustained 1024-QAM tracking on all four branches, one frame every 16 cycles, adaptation on for over 2,000 symbols, and the throughput figure
   * - ``acquire``
     - acquisition from reset with reduced 4-point decisions, the switch to TRACK only when the configured-order error level passes ``LOCK_THRESHOLD``, tracking at 1024 points, an ``ACQ_TIMEOUT`` write between c0 and the monitor step and a clear in the cycle before c0
   * - ``irregular``
     - irregular arrivals with frame-start gaps on both sides of the 30-cycle boundary of the update delay
   * - ``orders``
     - every slicer order from 4 to 1024, rejoins that discard odd and even counts on every branch, a delay write to every branch while the frames wait on a short branch and a restarted branch already holds a pair, and delay writes in the frame start at which a restarted branch joins
   * - ``max_delay``
     - a branch at delay 256 with no drop, a delay write above 256 read back as 256, a delay change in traffic that re-aligns the branch, restarts of the co-polar diversity branch to smaller delays in the cycle before a sample becomes visible, a cross-polar branch refilled by a burst that joins with a skip of several samples while its write side is one word short of full, and joins at delay 256 without a drop, first of the co-polar pair to the running cross-polar pair and then the other way round, each at all 16 arrival phases against the frame starts and with one branch of the pair joining with 258 samples and the other with 259, and both branches still in RUN 2,000 cycles after the last join. Between the two, co-polar main at delay 256 gets two samples in consecutive cycles, judged in a frame start and in the cycle after it, and with 258 samples held at the frame both are written. Before a later frame start it gets the eight samples due after that start in consecutive cycles. It reaches 260 samples, five samples wait in its holding queue, and the one judged in the frame start is dropped, counted in ``DROP_0`` (read as 1 three cycles after the frame start) and ``OVERFLOW_0``. The waiting samples are written in order from two cycles after the frame start, once the frame's take has freed their words, and the branch rejoins
   * - ``starve``
     - a silenced branch that starves and rejoins aligned, an overflow on each of the four branches, a starvation count driven to saturation, then 16 joins of cross-polar main at delay 256 while the other three branches start their frames with slack 3, one at each arrival phase, each in the first frame start at which its 259th sample is visible, with no drop, ``DROP_2`` unchanged, ``EVENTS_2`` at 0 and all four branches in RUN 2,000 cycles after the last join
   * - ``pause``
     - a cross-polar pause with co-polar main at delay 256, starved at once by the 258 rule without an overflow. Then co-polar main restarts at delay 256 beside the cross-polar pair at slack 2 and joins from FILL with 259 samples, and its sample due seven cycles after that frame start is presented in the start itself: both samples are written and the branch stays in every later frame. Last, 16 joins of co-polar main at delay 256 with the frames at slack 3, checked as in ``starve``
   * - ``fade``
     - a short and a long fade with a carrier offset, restore, hold, acquisition time-out and relock, snapshot reads at a save, restores with several ages, and after a core reset the snapshot ring filled past its size with a save in every symbol and ``SNAPSHOT`` read in every symbol, ending in a commanded restore with ``RESTORE_AGE`` 5 at ``newest`` 3, which selects past the end of the ring. Tap 0 of co-polar main is loaded with a new value in every window, so the restored value shows which entry was taken
   * - ``core_reset``
     - a ``clk_core`` reset in mid-traffic with a request and a response cut in half, the held word accepted in the first cycle after reset, the sync word and status packet, no spurious write, and an overflow of every buffer before the reset, whose event counts read zero after it
   * - ``xpol_reset``
     - a ``clk_xpol`` reset alone on a drifting ``clk_xpol``, traffic continuing on the co-polar branches, a sample accepted in the first cycle after the reset, bursts that drop samples on both cross-polar branches shortly before it, with ``DROP_2`` and ``DROP_3`` read unchanged after the reset and equal to their overflow counts, a sample offered in the last ``clk_xpol`` cycle before the inputs act again, which is neither written nor dropped, and twelve resets whose pin falls in each cycle from F - 3 to F + 8 around a frame start F, with taps loaded so that the two newest samples of both cross-polar branches show in every symbol, each followed by a rejoin. The last reset holds the pin low for one ``clk_xpol`` cycle while all four branches run. It stops one cross-polar sample, a frame that starts between the pin fall and the first OFF cycle keeps both cross-polar branches, and the next frame goes without them before they rejoin
   * - ``config``
     - back-pressure on ``cfg_out``, long reads, a read header held back while the output queue is full, escaped data both ways, bad headers and address words, writes to read-only addresses, an events clear in the cycle of an event
   * - ``taps``
     - tap load, capture and read-back, a load against an LMS update, a commanded restore, snapshot save and restore, integrator writes, and after a core reset the direction of both timing-loop terms on co-polar main alone, fed with 4-point symbols through a raised-cosine pulse of roll-off 0.5 and sampled a fraction tau of a symbol late. With the reset taps and ``CENTRE`` 0, ``TIMING_INTEG`` must rise at tau = -0.25 and fall at tau = 0.25. With ``TI`` 31 and ``CENTRE`` 1 it must rise by 16384 per symbol with the peak on tap ``TAPS/2 - 1`` at tau = -0.5, fall as fast with the peak on tap ``TAPS/2 + 1`` at tau = 0.5, and hold with the reset peak at tau = 0
   * - ``starve``, parts ``rejoin_2`` and ``rejoin_8``
     - at ``STARVE`` 2 and 8, co-polar main at delay 256 fades for 400 cycles, starves once 16 ``STARVE`` cycles after its last sample and refills while the frames resume with the backlog of the other three branches. It must not join at the first frame start at which it holds 259 samples again, and must join once the running branches have discarded their backlog (after one frame start at ``STARVE`` 2, seven at ``STARVE`` 8). Then the delays move, co-polar main to 0 and cross-polar main to 256 with matching streams, and cross-polar main fades the same way. After each join the branch is present in every frame, every present branch is within one sample of co-polar diversity, the running branches keep their offsets to one another from before the fade, and more than 2,000 cycles after the join the RUN mask reads ``4'hF``, ``DROP_b`` 0 and ``STARVED_b`` the one starvation
   * - ``starve``, part ``rejoin_phases``
     - co-polar main at delay 256 and ``STARVE`` 2 fades and starves eight times, and each time its samples return 0 to 7 cycles after those of the other branches, one round at each of the eight phases, while the frames resume at slack 4 or 5. In each round it must not join at the frame start at which it holds 259 samples again, the three running branches must each discard one sample in each of the two cycles after that start and at no other time, and it must join at the next frame start, stay present and aligned, with no drop in the whole part and ``STARVED_0`` reading 8
   * - ``starve``, part ``empty_run``
     - RUN empties while co-polar main fills at delay 256: co-polar diversity runs alone and falls silent, both cross-polar branches restart, and when it starves they start the frames from FILL at reference slack 4 (joins with discards 0 and 1). Co-polar main must join at the frame start after the first one at which it holds 259 samples, and then stay present and aligned with no drop for more than 2,000 cycles
   * - ``max_delay``, parts ``early_cp`` and ``early_xp``
     - co-polar main, and in the second part cross-polar main, refills at delay 256 sixteen times while the other three branches run at slack 3 and the frames start 7 cycles after their pairs. From the frame start before the first one at which the refilling branch holds 259 samples, the other three present their next three samples 7 cycles early and so hold slack 4 at that start. No branch has starved, so the running branches must not discard, no symbol is lost and the frames stay 16 cycles apart. At each of the 16 arrival phases the branch must join at the next frame start, and then stay present and aligned, with ``DROP_b`` and ``EVENTS_b`` reading 0. At the phase at which its 260th sample becomes visible in the first of these frame starts, cross-polar main joins there already, at slack 4, because its count includes that sample
   * - ``max_delay``, part ``refill_catch_up``
     - both cross-polar branches restart at delay 246 and refill from a burst of one sample per cycle, so they join with a skip of 12 while their write sides are full. Their holding queues then stay at six samples while the released pointers catch up, which leaves no drop only if each released pointer moves in the cycle of the take. The part must join both branches at the frame start in which their 260th sample becomes visible and end with ``DROP_b`` and ``EVENTS_b`` reading 0
   * - ``pause``, parts ``swing_cp`` and ``swing_xp``
     - at ``STARVE`` 8, co-polar diversity swings 16 times from a sample 7 cycles early to the next one 7 cycles late, once at each arrival phase against the frames, and is silent for 22 cycles each time, while co-polar main at delay 256 holds 258 samples at every frame start. When the late sample completes a pair, that frame start waits for it. The branch must not starve and must stay present and aligned, with ``STARVED_b`` and ``DROP_b`` reading 0. The second part does the same with cross-polar diversity beside cross-polar main at delay 256
   * - ``pause``, parts ``fades_cp``, ``fades_xp`` and ``fades_mixed``
     - at ``STARVE`` 0, every sample of every branch comes at a random offset from 7 cycles early to 7 cycles late, drawn from a fixed seed, and one branch fades six times for 30 to 300 cycles, starves by the rule of 258 samples and rejoins at delay 0. The faded branch is co-polar diversity beside co-polar main at delay 256, cross-polar diversity beside cross-polar main at delay 256, and cross-polar main beside co-polar main at delay 256. The branch at delay 256 must never drop a sample or restart, the faded branch starves at most once in each fade, the running branches discard only after a starvation, and ``DROP_b`` reads 0 and ``EVENTS_b`` the starvations. In the first and the last part two samples of co-polar main wait in its holding queue while the frames wait for the faded branch to starve
   * - ``orders``, parts ``held_1``, ``held_2`` and ``held_8``
     - co-polar and cross-polar main at delay 256 run 21 cycles ahead of the diversity pair at delay 0, which sets the frame starts, and hold 260 samples at every frame start. At ``STARVE`` 1, 2 and 8 in turn, one diversity branch (co-polar, cross-polar, co-polar) completes a frame pair with a sample 7 cycles early, presents its next sample 7 cycles late and then fades. Both main branches are at 260 samples from 11 cycles after that frame start, and their later samples wait in the holding queues until the faded branch starves 23 cycles after its last sample. At ``STARVE`` 1 and 2 their last visible samples are then older than the starvation limit. At ``STARVE`` 8 the frame that starts with the starvation runs at slack 4, and the backlog discards in the two cycles after it leave cross-polar main at slack 0 with its samples still waiting for the released pointer, while co-polar main holds 258 samples again four cycles after that start. Only the faded branch may starve, the running branches discard in those two cycles and at no other time, nothing is dropped, and the faded branch rejoins aligned, with ``DROP_b`` reading 0 and ``EVENTS_b`` the one starvation
   * - ``orders``, parts ``refill_cp`` and ``refill_xp``
     - co-polar main, and in the second part cross-polar main, joins at delay 256, 21 cycles ahead of its diversity branch, also at delay 256, and then holds 260 samples at every frame start while the other pair is off. The diversity branch restarts without a starvation, by a ``DELAY_1`` write in the first part and by its ``CTRL.ENABLE`` bit switched off and on in the second. The main branch then runs alone at slack 4, so the diversity branch cannot join by slack. The running branch must not discard before the diversity branch has been full at two frame starts in a row, it must then give up exactly one symbol in the two cycles after the second of them, and the diversity branch must join at the next frame start, within two samples of the main branch, with no drop or starvation

The parts ``swing_cp``, ``swing_xp``, ``early_cp``, ``early_xp``, ``fades_cp``, ``fades_xp`` and ``fades_mixed`` were also run alone, each as a case of its own, on the testbench built from the RTL of commit 6d32f0e, before the fade mend, and each fails there. The first mismatches are in cycles 2462, 2462, 2468, 4660, 2372, 2388 and 2324.

The parts ``held_1``, ``held_2``, ``held_8``, ``refill_cp`` and ``refill_xp`` were run alone in the same way on the RTL of commit 6e52702, in which a full branch still gathered silence and the running branches discarded only after a starvation, and each fails there. The first mismatches are in cycles 2602, 2602, 2650, 4733 and 4749.

Sign-off and project checks
---------------------------

Sign-off is the machine's ``signoff`` command with ``signoff/demod.toml``, which includes the specification's limits. It runs the testbench on the RTL and on the synthesized and final netlists, coverage and mutants, equivalence, the clock-domain crossings, timing in both modes at the slow and fast corners with extracted parasitics, the layout checks, power and static IR drop, DRC and LVS. The design is one flat level, so flat timing is the command's own timing check and the project has no timing script of its own. Checks that fail on the current database stand in ``signoff/pending`` with their figures.

The project's own checks cover what the command does not measure. Each has a ``test-`` target that runs it on a spoiled input and fails unless the check fails there.

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``make check-floorplan``
     - placed database against the floorplan: outline, utilization over the L, macro places and orientations, channel keep-outs, pin count and sides, routing layers, scan flops and chains. A fault whose item ``signoff/pending`` lists under the key ``check-floorplan`` is reported as open and does not fail the check, and any other fault does
   * - ``make check-xprop``
     - four-state simulation of the RTL in Icarus, in which no control output is unknown after either reset
   * - ``make check-scan``
     - shift simulation through every scan chain of a database's netlist in Verilator, which fails on a broken or misordered chain
   * - ``make compare-pins``
     - pin tables of the base and reduced layouts, which fail if a pin off the east edge has moved or if an east pin has changed its y or its place in the order
   * - ``make check-joins``
     - every signal net of the final database, whose pins must all be joined by the net's own wire and via shapes where they touch on one layer. It was written when the sign-off extraction read an SRAM tie net of route-5 as two pieces; on that database it found all 67,424 signal nets whole, the tie net included, whose two pins the router had joined at a point inside another of the net's segments. Its ``test-`` target removes the first shape of each SRAM tie net's wire. It does not look for shorts, which LVS judges
   * - ``make check-taps``
     - the ``taps`` and ``fade`` runs at ``TAPS`` 4, 8 and 12, each on a copy of the RTL, model and testbench in ``build/taps/`` whose cases are written by the copy's model. It fails when a run does not end with BENCH PASS or cannot run. Its ``test-`` target cuts the snapshot ring to 8 entries at 4 taps
   * - ``make check-sram-model``
     - the twelve runs with the two-port SRAM model that stops on a read and a write of one word. Its ``test-`` target, which is part of ``make ci``, removes the co-polar write side's wait for its SRAM word in a copy and must stop ``pause`` on the collision, where a sample waits one cycle after a join at 259
   * - ``make clock-report``
     - skew and insertion delay of each clock at each corner over every register and SRAM clock pin (a report, with no pass or fail)

The timing ECO stage (``flow/eco.tcl``) stops with an error if antenna violations remain after three rounds of
repair, if detailed routing leaves violations, or if a net is left unrouted. The last of these was seen to fail on
a routed database of the flow's example design with ``tests/cases/eco_bad/unroute.tcl``, which removes one net's
wire after routing. The other two have not been seen to fail, since no spoiled input was made for them.

``make signoff`` rebuilds the level from a clean checkout to GDS, runs the command in full and then the project's checks on the final database: the scan flush, the four-state check, the floorplan check, the net join check and the clock report. The ``test-`` targets are not part of it.

Known gaps
----------

The mutation check draws three mutants that no input can expose: a flipped bit of the constant -2 in the updater's saturation, which only acts where both designs already saturate, a stuck bit in the low-side saturation of the slicer error, which cannot be reached because decisions lie within plus and minus 1023, and an inverted bit in the cross-polar released pointer's comparison with the new head after a take. With that bit inverted the comparison holds only when the released pointer stands one word past the new head, but a take that moves the read pointer forward finds the released pointer at or behind the old read pointer, and so behind the new head. One mutant in control logic also survives, an inverted low bit of the word after the head when a branch discards its oldest sample. The following reasoning, which no proof has checked, shows that it cannot change an output for a branch in FILL. That word is used only when the discard finds the register stage empty, and a branch in FILL discards only while it holds 259 samples or more, when its stage is full. A branch in RUN also discards its oldest sample in the two cycles after a frame start while the running branches hold a backlog and some branch is full, and whether its stage can be empty then has not been shown. A missing reset of one branch's overflow counter survived the first draw after the mend, and ``core_reset`` now overflows every buffer before the reset and reads the counts after it. A missing reset of the co-polar diversity buffer's arrival register survives as well. The following reasoning, which no proof has checked, shows that it changes no output. The register loads the write enable at every clock edge, the write enable is low while the core is in reset because the input register and the holding queue are reset, and the reset synchronizer holds the core in reset for at least two clock edges, so the register is clear before any logic acts. The four-state check runs on a copy of the RTL with four patches in ``tests/xprop`` for limitations of Icarus 13, and it fails when a patch no longer applies. One of them passes the read stage's module variables to its functions as arguments, because Icarus leaves a variable that a function reads out of the caller's sensitivity. Without it the check reported unknown soft symbols from the front end's second timing round on, while Verilator gave the expected samples for the same stimulus. The joins at delay 256 are run at slack 2 and 3 with the samples on their nominal cycles, and with one early sample at a join. Samples moved by 1 or 7 cycles either way, and three samples in consecutive cycles, around the delay-256 joins at all 16 phases were run on the reference model (1,280 runs, no drop), and 24 of them, drawn at random, on the RTL with the SRAM model, where each matched the model. These probes are not cases of the testbench. The frames resume with a reference slack above 3 after the fade of one branch, and when RUN empties and a FILL branch with slack 4 starts the frames. The parts ``rejoin_2``, ``rejoin_8``, ``rejoin_phases`` and ``empty_run`` of the ``starve`` run run both with a branch at delay 256 that waits at 259 samples. Only ``rejoin_phases`` checks the discards themselves, the others the join that follows them and the alignment after it. No case has a branch restart or go OFF in one of the two discard cycles. The arrival phase of the waiting branch is swept for co-polar main alone (``rejoin_phases``), and phase 1, the one at which the first form of the rule failed, only at slack 4. In ``rejoin_2`` the fade of cross-polar main is placed one sample later than the first place at which the frames would have resumed at slack 3 or less, and a check that the branch waits at least one frame start guards it. The discard for a full branch in RUN, with no branch waiting in FILL, acts in the ``fades`` parts of ``pause``, where it is checked only through the comparison with the model and the absence of drops, and in the ``held`` parts of ``orders``, which check its two cycles. The holding queues are sized from the wait for a fading branch (specification, Alignment buffers), and the sizing rests on that argument and on the probe ``model/fade_probe.py``, which runs the reference model alone with every branch within one sample of arrival jitter at an arrival phase of its own, one branch at delay 256 and fades of 30 to 300 cycles on another, for six pairs of branches and ``STARVE`` 0, 2 and 8. At commits 2a14a63 and 46d9420, ``python3 model/fade_probe.py --seeds 8`` ran 144 runs with 3,800 fades and found no overflow and no starvation of a branch whose samples kept coming, with 3,450 discard cycles, and ``--quiet`` ran the same 144 runs without fades and found no overflow, no such starvation and no discard. On the model before the mend it fails (``--seeds 2``: 36 runs, 954 fades, 30 overflows and 452 such starvations). Twelve of its inputs, two for each pair of branches at ``STARVE`` 0 and 8 with 324 fades in all, were written as cases and run on the testbench built from the RTL of commit 6122c7e, and each matched the model with no mismatch. The other inputs were not run on the RTL. With arrival jitter a join pairs samples up to about 21 cycles apart in their nominal cycles rather than within one sample (specification, Frame sequencer), as the ``fades`` and ``refill`` parts show, and what that costs the equalizer after a rejoin has not been measured. When two such joins add their offsets, a running branch at delay 256 can lead by more than the holding queue takes: on an input with co-polar main and co-polar diversity at delay 256 joining 21 and 14 cycles off in opposite directions against cross-polar main at delay 0, the reference model at commit 6122c7e drops a sample of co-polar main when co-polar diversity fades, at ``STARVE`` 0, 1, 2 and 8 (design review, Review of the fade mend). That input was run as a probe on the model and is not a case of the testbench. The cross-polar accesses of one SRAM word in the cases lie at least 23 ns apart, because the clocks keep their phase in all but one case, so the SRAM model's collision check acts mainly on the co-polar buffers. In ``xpol_reset`` the cross-polar branches are OFF only from about four cycles after the pin falls, so the first OFF cycle of the twelve resets around a frame start falls between F + 1 and F + 12 and none removes the branches from frame F itself. No case sees a drop in a cycle in which its branch is OFF, so the rule that OFF wins over that restart is not exercised. The cases do not exercise a ``CARRIER_FREQ`` write in cycle c0 + 5, a ``TIMING_INTEG`` write in c0 + 11 or a restore command while in FADE. A slow drift of the sampling phase over many seconds, which the centring term is there to hold, is far beyond any simulated run. The carrier integrator is not part of a snapshot, so after a fade the acquisition starts from the integrator as it was held.

The ECO stage's closing table comes from an extraction in the session that made the changes. Up to eco-3 every
extraction after the first in that session compounded the corner factors of ``adjust_rc`` (1.27 times nominal
capacitance at slow, 1.0 at fast), so the table and the repair that followed the ECO's buffers ran on parasitics
13.6 % high (correlation-1); the table read setup -0.469 ns where sign-off read -0.026 ns in eco-3. The stage now
resets the factors after each extraction. Until a run shows the table and sign-off agreeing, only sign-off's
figures are recorded.
