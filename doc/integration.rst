Quillota-DEMOD integration notes
================================

``demod`` is delivered as a hard block with GDS, LEF abstract, Liberty timing model, netlist and pin placement, in two outlines built from one netlist. This note gives what the chip level must provide and what it can rely on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk_core``
     - 133 MHz (7.518 ns). It enters at the inner corner of the notch, near the centre of gravity of the L.
   * - ``clk_xpol``
     - 133 MHz nominal, from the partner-link receiver, asynchronous to ``clk_core``. It clocks only the write side of the two cross-polar alignment buffers.
   * - ``rst_core_n``, ``rst_xpol_n``
     - Active low, asserted asynchronously, released through synchronizers inside the block. Each may be asserted alone. Both must be high in scan shift.

The block needs no relation between the two clocks. Every crossing is a Gray-coded pointer or a synchronized control, so the chip level must not time paths between them. The block's own constraints bound the crossings with ``set_max_delay -ignore_clock_latency`` of at most 7.5 ns.

Port timing
-----------

All port budgets are counted from the mean clock arrival at the port registers, with a ``sg13g2_buf_4`` driver and 20 fF load assumed outside.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``cp_main_*``, ``cp_div_*``
     - ``clk_core``
     - 3.0 ns input delay
   * - ``xp_main_*``, ``xp_div_*``
     - ``clk_xpol``
     - 4.1 ns input delay
   * - ``cfg_in_*``, ``cfg_out_*``
     - ``clk_core``
     - 3.8 ns input and output delay
   * - ``steer_word``
     - ``clk_core``
     - 3.8 ns output delay
   * - ``soft_valid``, ``soft_data``
     - ``clk_core``
     - 3.4 ns output delay
   * - ``scan_*``
     - both
     - 30 % of the period in both modes

Every input is registered at its pin and every output comes from a register, so no path runs through the block from an input to an output.

Test
----

``scan_mode`` opens every clock gate and bypasses the reset synchronizers, so the resets are controlled from the pins in test. ``scan_en`` selects shift. In shift both clocks come from the tester at 50 MHz from one source. The eight chains are balanced in length, and a chain that passes from ``clk_xpol`` flops to ``clk_core`` flops does so through a lockup latch.

Power
-----

The block's supply pins are vertical TopMetal1 stripes. The chip joins them from its TopMetal2 straps, which are assumed to run east to west in VDD and VSS pairs every 150 um. The block draws nothing on TopMetal2. Signals route on Metal1 to Metal5. The static drop limit of 2.5 % per rail is the block's share of the chip's budget, because the drops of the chip grid and the block grid add.

Outlines
--------

The block is an L whose bounding box is twice as wide as tall, with its south-west quarter left to the front end's decimation filters. The abstract marks the notch as outside the block. The co-polar inputs enter on the two inner edges of the notch, the cross-polar inputs, both configuration streams, the steering word and the scan pins on the north edge, and the soft symbols leave on the east edge beside the LDPC decoder.

The reduced outline removes a strip along the whole east edge for a larger LDPC decoder. Every pin off the east edge keeps its coordinates in both outlines, and the east pins keep their order and their y coordinates on the new edge.

Views
-----

``make views`` writes the hand-off views of the base outline into ``build/views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``demod.gds``
     - layout with the SRAM layouts merged
   * - ``demod.lef``
     - abstract, with the occupied layers blocked over the whole L
   * - ``demod_slow.lib``, ``demod_fast.lib``
     - timing models, each written in a session with only its own corner loaded
   * - ``demod.v``, ``demod.spef``
     - final netlist and its extracted parasitics
   * - ``demod_func.sdc``, ``demod_shift.sdc``, ``demod_common.sdc``
     - constraints of both modes
   * - ``demod_pins.csv``
     - name, layer and centre of every signal pin

The timing models are written from the flow's constraints, which set a driving cell on every input, so each input
arc includes that cell's delay.
