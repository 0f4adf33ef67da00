place-6: configuration strobes from flops, the negated delay kept ready
=======================================================================

RTL and flow of the commit that adds this record, H = 1,270 um, 4 threads: synthesis, floorplan and placement in
14 min 44 s.

Cause
-----

place-5 was rebuilt from its commit at 8 threads and gave the same figures (WNS -0.418 ns, TNS -30.8 ns), so the
placement repeats exactly at a fixed netlist. Its worst path ran 4.85 ns from a flop through the configuration
port before it reached the sequencer::

    u_backend.u_derotator.sum_i[24]$_DFF_PN0_/Q          0.685   (merged "1 after reset" flop, here the port's started flag)
    _112636_ nor2   in: u_config.u_port.generator_busy   1.301   (input queue pop)
    _112656_ nand2  in: u_config.u_port.parser_state[1]  2.655   (packet word valid, parser in DATA)
    _158892_ inv_4  (8 loads)                            4.852   (DELAY_b write strobe, address decoded from an adder)
    u_frontend.u_sequencer.slack_base[1] D               7.350   slack -0.418

The strobe decoded ``request_address + data_index``, an 8-bit sum, and each input word was compared with the SYNC
and escape codes after it left the queue. With those steps out of the way (first trial below) the next path started
at the ``DELAY_b`` register and negated it for a restarted branch before the slack sum and the margin clamps::

    u_config.u_registers.delay[9]$_DFFE_PN0P_/Q          0.722
    _156376_ a21oi  (negation carry)                     2.080
    _158499_ xnor2  (slack sum)                          3.119
    _163512_ o21ai  (margin clamp)                       5.448
    _163582_ nor2   (8 loads, reference select)          7.013
    u_frontend.u_sequencer.full_held[8] D                7.450   slack -0.512

Fix
---

* The configuration port keeps the write address in a register of its own, loaded from the address word and
  incremented with each write, and it marks each queued word as SYNC or escape when the word is accepted. The
  register strobes then decode flops. The ``started`` flag left the pop condition, since the queue is empty in
  the first cycle after reset.
* The register file keeps the negated delay of each branch beside ``DELAY_b`` and writes both together. The
  sequencer starts a restarted branch from it, with no negation in the cycle.
* The updater gates its step by the adapt flag one stage earlier, when the step is shifted, so the flag no longer
  drives the final carry chain of every tap. This path was at -0.551 ns after the clock tree in the first full pass
  (route-3) and shows only there.

The bench passed bit for bit on all twelve cases after each change. Mutants and coverage were run on the final RTL
(`make function`): 26 of 30 and 14 of 20 caught, 97.9 % of lines and 95.8 % of branches.

Result
------

64,744 cells were placed with 945,360 um2, 53.57 % of the free area, and the floorplan check passed::

    worst slack max -0.344
    tns max -6.902
      -0.344  u_frontend.u_sequencer.ready_held
      -0.292  u_frontend.u_sequencer.full_held
      -0.264  u_frontend.u_sequencer.accept_held
      -0.195  u_backend.u_detector.sum
      -0.163  u_backend.u_detector.carry
      -0.134  u_frontend.u_sequencer.slack_base
      -0.120  u_frontend.u_sequencer.state
      -0.085  u_frontend.u_sequencer.skip
      -0.040  recovery u_backend.u_monitor.lock_scaled

.. image:: place-6.png
   :width: 900

.. list-table::
   :header-rows: 1

   * - figure
     - place-5
     - first trial (configuration port only)
     - place-6
   * - WNS (ns)
     - -0.418
     - -0.512
     - -0.344
   * - TNS (ns)
     - -30.8
     - -41.0
     - -6.9
   * - utilization
     - 53.12 %
     - not recorded
     - 53.57 %

WNS is 4.6 % of the period, within the placement target of 5 %. The sequencer's margin registers remain the worst
group. The recovery checks of the core reset lie within 0.05 ns of zero at placement, where the reset net is still
buffered by the placer's repair.
