Quillota-DEMOD integration notes
================================

``demod`` is a hard block with two clock domains, eight SRAMs and 183 signal pins, drawn as an L whose south-west
quarter is left to the front end's decimation filters. It is delivered in two outlines from one netlist and one set
of scan chains. The base outline is 2,600 um wide. The reduced outline gives a strip of 102.72 um along the whole
east edge to the LDPC decoder and keeps every pin off the east edge where it was. This note gives what the chip
level must provide to the block and what it can rely on, for both outlines.

The layouts described here are those of run release-15 (commit f413e78), the layouts of release 1.4, and every figure
below comes from them unless it names another run. Their RTL predates the fade mend (specification, Alignment
buffers and Frame sequencer), which adds holding queues and has no layout of both outlines yet. With sign-off's extraction corners the base layout meets setup with 0.018 ns at the
slow corner and hold with 0.019 ns at the fast corner, and the reduced layout setup with 0.027 ns and hold with
0.042 ns. Both pass sign-off. Every port group of both layouts has positive slack in both modes at both corners
under the project's constraints, the least being the cross-polar inputs' hold at fast (+0.042 ns base, +0.047 ns
reduced).

Outlines
--------

The origin is the lower left corner of the bounding box. The notch is the rectangle from (0, 0) to (1,300, 650),
and it lies outside the block.

.. list-table::
   :header-rows: 1

   * - layout
     - bounding box (um)
     - outline, counterclockwise from the notch's south-east corner (um)
     - die area (um2)
   * - base
     - 2,600 x 1,300
     - (1,300, 0), (2,600, 0), (2,600, 1,300), (0, 1,300), (0, 650), (1,300, 650)
     - 3,380,000
   * - reduced
     - 2,497.28 x 1,300
     - (1,300, 0), (2,497.28, 0), (2,497.28, 1,300), (0, 1,300), (0, 650), (1,300, 650)
     - 3,246,464

The block routes its signals on Metal1 to Metal5 and its supply on Metal5 and TopMetal1. The abstract obstructs
Metal1 to Metal5 and the cuts between them over the L, and it marks the L on the OVERLAP layer. TopMetal1 carries
only the supply pins, and TopMetal2 is free over the whole block.

Pins
----

Every signal pin is a rectangle of 0.20 by 0.72 um whose outer end lies on the die edge. The tables give the pin
centres. A bus runs from bit 0 to its highest bit in the order shown. Pins on the north edge and on the notch's
north edge are on Metal4, and pins on the east edge and on the notch's east edge are on Metal3.

North edge, y = 1,299.64 um in both outlines, from west to east:

.. list-table::
   :header-rows: 1

   * - pins
     - x (um)
     - pitch (um)
   * - ``clk_xpol``
     - 1,078.56
     -
   * - ``rst_xpol_n``
     - 1,083.36
     -
   * - ``xp_main_valid``
     - 1,088.16
     -
   * - ``xp_main_data[0]`` to ``[19]``
     - 1,092.96 to 1,184.16
     - 4.80
   * - ``xp_div_valid``
     - 1,188.96
     -
   * - ``xp_div_data[0]`` to ``[19]``
     - 1,193.76 to 1,284.96
     - 4.80
   * - ``scan_in[0]`` to ``[7]``
     - 1,320.00 to 1,427.52
     - 15.36
   * - ``scan_out[0]`` to ``[7]``
     - 1,442.88 to 1,550.40
     - 15.36
   * - ``scan_en``
     - 1,565.76
     -
   * - ``scan_mode``
     - 1,581.12
     -
   * - ``cfg_in_valid``
     - 1,596.48
     -
   * - ``cfg_in_data[0]`` to ``[15]``
     - 1,611.84 to 1,842.24
     - 15.36
   * - ``cfg_in_ready``
     - 1,857.60
     -
   * - ``cfg_out_valid``
     - 1,872.96
     -
   * - ``cfg_out_data[0]`` to ``[15]``
     - 1,888.32 to 2,118.72
     - 15.36
   * - ``cfg_out_ready``
     - 2,134.08
     -
   * - ``steer_word[0]`` to ``[15]``
     - 2,149.44 to 2,379.84
     - 15.36

Notch north edge, y = 650.36 um in both outlines, from west to east:

.. list-table::
   :header-rows: 1

   * - pins
     - x (um)
     - pitch (um)
   * - ``cp_main_valid``
     - 1,222.08
     -
   * - ``cp_main_data[0]`` to ``[19]``
     - 1,224.96 to 1,279.68
     - 2.88

Notch east edge, x = 1,300.36 um in both outlines, from north to south:

.. list-table::
   :header-rows: 1

   * - pins
     - y (um)
     - pitch (um)
   * - ``clk_core``
     - 639.66
     -
   * - ``rst_core_n``
     - 634.62
     -
   * - ``cp_div_valid``
     - 452.34
     -
   * - ``cp_div_data[0]`` to ``[19]``
     - 450.24 to 410.34
     - 2.10

East edge, x = 2,599.64 um in the base outline and 2,496.92 um in the reduced outline, from north to south:

.. list-table::
   :header-rows: 1

   * - pins
     - y (um)
     - pitch (um)
   * - ``soft_valid``
     - 710.22
     -
   * - ``soft_data[0]`` to ``[23]``
     - 705.18 to 589.26
     - 5.04

``make views`` writes the full table of each outline (``demod_pins.csv``: port, edge, layer, centre) and checks it
against the abstract. ``make compare-pins`` checks that no pin off the east edge has moved between the outlines.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk_core``
     - 133 MHz (7.518 ns) in operation, 50 MHz in scan shift. It enters at the notch's inner corner.
   * - ``clk_xpol``
     - 133 MHz nominal with a period of 7.5 ns or more, from the partner-link receiver, asynchronous to ``clk_core``.
       It clocks only the write side of the two cross-polar alignment buffers, 290 flops and the scan lockup latch in
       the north-west quarter. In scan shift it runs at 50 MHz from the same source as ``clk_core``.

The block needs no relation between the two clocks in operation. Every crossing is a Gray-coded pointer or a
synchronized control, and the block's constraints bound each with ``set_max_delay -ignore_clock_latency`` of
7.5 ns, so the chip level must not time paths between the two clocks.

Each clock has its own tree, built from its pin. The insertion delay is the clock's late arrival at the register
clock pins, clock gates left out, as the project's clock report gives it on the final layout with the flow's own
extraction.

.. list-table::
   :header-rows: 1

   * - layout
     - clock
     - corner
     - sinks
     - insertion min / mean / max (ns)
     - skew (ns)
   * - base
     - ``clk_core``
     - slow
     - 6,448
     - 2.160 / 2.249 / 2.466
     - 0.306
   * - base
     - ``clk_core``
     - fast
     - 6,448
     - 0.974 / 1.026 / 1.190
     - 0.216
   * - base
     - ``clk_xpol``
     - slow
     - 291
     - 1.022 / 1.052 / 1.119
     - 0.098
   * - base
     - ``clk_xpol``
     - fast
     - 291
     - 0.434 / 0.456 / 0.509
     - 0.076
   * - reduced
     - ``clk_core``
     - slow
     - 6,448
     - 1.838 / 2.004 / 2.228
     - 0.390
   * - reduced
     - ``clk_core``
     - fast
     - 6,448
     - 0.858 / 0.904 / 1.033
     - 0.175
   * - reduced
     - ``clk_xpol``
     - slow
     - 291
     - 1.264 / 1.319 / 1.543
     - 0.279
   * - reduced
     - ``clk_xpol``
     - fast
     - 291
     - 0.566 / 0.600 / 0.719
     - 0.153

The ``clk_xpol`` sinks are its 290 flops and the scan lockup latch.

The SRAM clock pins are clocked early, each from its own buffer, to give the read paths margin. Ten of the twelve
SRAM clock pins are on ``clk_core`` (the read side of all four alignment buffers and the four snapshot memories),
and the write sides of ``u_align_xp_main`` and ``u_align_xp_div`` are on ``clk_xpol``. Their arrival before the
mean of their clock:

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - ``clk_core`` SRAM pins (ns before the mean)
     - ``clk_xpol`` SRAM pins (ns before the mean)
   * - base
     - slow
     - 0.833 to 1.289
     - 0.521 to 0.523
   * - base
     - fast
     - 0.354 to 0.594
     - 0.227 to 0.228
   * - reduced
     - slow
     - 1.072 to 1.256
     - 0.803 to 0.804
   * - reduced
     - fast
     - 0.490 to 0.559
     - 0.361 to 0.362

The timing models carry each clock's insertion delay on its pin (``min_clock_tree_path`` and
``max_clock_tree_path``), and their arcs already count the tree. A chip-level tree that balances the block against
other sinks aims the pin's arrival at the chip's own sinks less that insertion delay.

Resets
------

Each domain has an active-low reset pin, asserted asynchronously and released through a two-stage reset
synchronizer inside the block. Logic acts from the third rising edge of its clock after the pin rises. Each pin may
be asserted alone and at any time, and the chip needs no order between them.

.. list-table::
   :header-rows: 1

   * - pin
     - while asserted
     - after release
   * - ``rst_core_n``
     - Every core register takes its reset value. The co-polar buffers and the read side of the cross-polar buffers
       are emptied, and the cross-polar write side is held in reset through its own synchronizer in ``clk_xpol``, so
       cross-polar samples are dropped. ``cfg_in_ready``, ``cfg_out_valid`` and ``soft_valid`` are low and
       ``steer_word`` is zero. No sample or configuration word is accepted.
     - The first ``clk_core`` edge that acts captures the inputs of the cycle before it. ``cfg_out`` sends the sync
       word and a status packet.
   * - ``rst_xpol_n``
     - The cross-polar input registers stop, through synchronizers in ``clk_xpol``, for at least two ``clk_xpol``
       cycles. Through a synchronizer in ``clk_core`` the cross-polar branches are then turned off, and they discard
       both buffers' samples. A frame that has started keeps its cross-polar samples. The core keeps running on the
       co-polar branches.
     - The cross-polar inputs take samples again from the cycle after the fourth ``clk_xpol`` edge after the pin
       rises, and the cross-polar branches rejoin through their fill state.

Samples offered while their domain is in reset are dropped and not counted. The constraints bound each reset pin's
paths to its synchronizers by 7.5 ns and give them no hold check. In scan shift both pins must be held high.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers, with an ``sg13g2_buf_4`` driving each
input and 20 fF on each output outside the block.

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
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``
     - ``clk_core``
     - 3.8 ns input delay
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``
     - ``clk_core``
     - 3.8 ns output delay
   * - ``steer_word``
     - ``clk_core``
     - 3.8 ns output delay
   * - ``soft_valid``, ``soft_data``
     - ``clk_core``
     - 3.4 ns output delay
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - ``clk_core``
     - 30 % of the period in both modes

Every input is registered at its pin and every output comes from a register, so no path runs through the block
from an input to an output. The hand-off constraints (``demod_func.sdc``, ``demod_shift.sdc``) give these budgets
as numbers against the clock at the block's pins. Each delay adds to an input budget, or takes from an output
budget, the arrival of the clock at a register near its clock's mean, late at the slow corner for ``-max`` and
early at the fast corner for ``-min``. Both modes assume the same arrivals, which each file lists at its head.

.. list-table::
   :header-rows: 1

   * - layout
     - ``clk_core`` late at slow / early at fast (ns)
     - ``clk_xpol`` late at slow / early at fast (ns)
   * - base
     - 2.283 / 0.940
     - 1.087 / 0.413
   * - reduced
     - 2.035 / 0.832
     - 1.342 / 0.539

A chip-level
analysis that reads these files times setup at slow and hold at fast as the block was signed off. Setup at fast
and hold at slow, read with the other corner's arrival, are pessimistic for inputs and can be optimistic for
outputs by the difference between the corners' arrivals, about 1 ns for ``clk_core``.

Test
----

Full scan runs on eight chains. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and every scan enable is on
``scan_en``. Chains 0 and 1 hold 843 flops each and chains 2 to 7 hold 842. Chain 0 begins with the 290 ``clk_xpol``
flops and passes to its ``clk_core`` flops through one lockup latch (``scan_lockup_xpol``, ``sg13g2_dllrq_1``),
which is open while ``clk_xpol`` is low. Both outlines have the same chains in the same order. The order is written
by the flow to ``scan_chains.txt`` beside the final database.

.. list-table::
   :header-rows: 1

   * - pin
     - operation (``func``)
     - scan shift (``shift``)
   * - ``scan_mode``
     - 0
     - 1, which opens every clock gate and bypasses the reset synchronizers
   * - ``scan_en``
     - 0
     - 1
   * - ``rst_core_n``, ``rst_xpol_n``
     - free
     - 1
   * - ``clk_core``, ``clk_xpol``
     - 7.518 ns each, asynchronous
     - 20 ns each, from one tester source

The test pins are static in each mode, and the constraints of each mode hold them by case analysis. The block has
no capture mode of its own in sign-off. A capture with ``scan_mode`` high and ``scan_en`` low is left to the chip's
test constraints.

Supply
------

``VDD`` and ``VSS`` are TopMetal1 pins, stripes 3.6 um wide that run north to south at a pitch of 60 um for each net,
VDD and VSS alternating 30 um apart. East of x = 1,300 um they run from y = 7.34 to 1,289.20 um, and above the notch
from y = 651.64 to 1,289.20 um. A further VDD stripe lies along the west edge at x = 15.14 um, in three pieces
between y = 661.76 and 1,263.36 um.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD stripe centres (um)
     - VSS stripe centres (um)
   * - base
     - 15.14, then 52.68 to 2,572.68 every 60
     - 22.68 to 2,542.68 every 60
   * - reduced
     - 15.14, then 52.68 to 2,452.68 every 60
     - 22.68 to 2,482.68 every 60

The chip feeds the block from its TopMetal2 straps, which are assumed to run east to west in VDD and VSS pairs every
150 um, VDD 70 um and VSS 80 um above each multiple of 150 um. The block draws nothing on TopMetal2. The static drop
analysis of sign-off takes every crossing of these straps with a TopMetal1 stripe of the same net as an ideal feed
point, so its figures hold only where the chip joins its straps to the stripes at each of these crossings.

.. list-table::
   :header-rows: 1

   * - layout
     - feed points VDD / VSS
     - static drop VDD / VSS
     - run
   * - base
     - 307 / 299
     - 0.14 % (1.72 mV) / 0.19 % (2.26 mV) (estimate)
     - release-15
   * - reduced
     - 289 / 290
     - 0.17 % (2.02 mV) / 0.22 % (2.59 mV) (estimate)
     - release-15

The limit of 2.5 % per rail is the block's share of the chip's budget, because the drops of the chip's grid and the
block's grid add. The chip's own grid, down to the TopVia2 arrays, must stay within the rest. The drop figures are
estimates, because the analysis takes each SRAM by its abstract, with its current drawn at its LEF supply pins and
no grid inside it.

Power
-----

At the sign-off workload (the testbench's ``workload`` case, one symbol every 16 cycles, both clocks at 7.518 ns,
mode ``func``, typical corner) the base layout draws 87.9 mW and the reduced layout 88.6 mW. In the base layout
65.1 mW is internal power, 22.8 mW switching and 0.016 mW leakage, and the clock network takes 37.5 mW (37.0 mW in
the reduced layout). The eight SRAMs draw 0.66 mW, an estimate from the kit's Liberty models at the typical corner.
The activity comes from a simulation without cell delays, so glitch power is left out.

Views
-----

``make views VARIANT=base`` and ``make views VARIANT=reduced`` write the views of each layout into
``build/views/VARIANT`` from its final database, and a bare ``make views`` builds both. Each view is read back once
by OpenROAD or KLayout in the same target, which fails if a view cannot be written or read back.
``make views-readback`` repeats the read-back on views already written, and ``make views-test-readback`` runs it on
a pin table with one pin moved, which must fail.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``demod.gds``
     - layout with the SRAM layouts merged
   * - ``demod.lef``
     - abstract: the bounding box, the L on OVERLAP, signal pins on Metal3 and Metal4, supply pins on TopMetal1,
       obstructions on Metal1 to Metal5 over the L
   * - ``demod_func_slow.lib``, ``demod_func_fast.lib``
     - timing models of operation at slow (1.08 V, 125 C) and fast (1.32 V, -40 C, the SRAMs' view at -55 C)
   * - ``demod_shift_slow.lib``, ``demod_shift_fast.lib``
     - timing models of scan shift
   * - ``demod.v``, ``demod_pg.v``
     - final netlist without supply pins (fill, tap and other supply-only cells left out), and with supply pins and
       every cell
   * - ``demod_slow.spef``, ``demod_typ.spef``, ``demod_fast.spef``
     - parasitics at the extraction corners of sign-off: one extraction with the kit's rules, capacitance scaled by
       1.12 at slow and 0.88 at fast
   * - ``demod_func.sdc``, ``demod_shift.sdc``
     - self-contained constraints of both modes with the port budgets as numbers
   * - ``demod_pins.csv``
     - port, edge, layer and centre of every signal pin

Each timing model is written in a session with only its own corner loaded, from the hand-off constraints of its
mode without the driving cells, on the final netlist with its SPEF. A model holds, for every port, setup and hold
arcs of the inputs and clock-to-output arcs of the outputs against the clock pin that times them, and the
insertion delay of each clock pin. Its arcs include the block's clock tree but not its 5 % derates, which the
hand-off constraints apply to the model as to any cell. It leaves out the following:

- every path inside the block, including the crossings between the clocks, which the block's own constraints bound
- the case analysis of the test pins, so a top reads the model of the mode it times and holds the test pins as the
  mode's constraints do (``scan_en`` and ``scan_mode`` have no arcs in either model)
- in the shift models, the reset pins, which shift holds inactive
- the slew at each pin, because the input arcs are scalars taken with an ideal transition at the pin
- the clock period and the uncertainty, which the top's constraints give

Read against the hand-off constraints, setup at slow and hold at fast, the models of ``func`` differ from the flat
netlist with its SPEF as follows (``make views`` prints the comparison for each port group, mode and corner). The
models take an ideal transition at every pin, the clock pins included, while a driver at the chip level sees only a
pin's capacitance and not the block's wire behind it.

.. list-table::
   :header-rows: 1

   * - layout
     - ports
     - setup at slow, model less flat (ns)
     - hold at fast, model less flat (ns)
   * - base
     - inputs
     - -0.03 to +0.23 (configuration inputs most)
     - +0.04 to +0.07
   * - base
     - outputs
     - +0.05
     - -0.01
   * - base
     - reset pins, bound of 7.5 ns
     - +0.84
     - none reported by either side
   * - reduced
     - inputs
     - +0.06 to +0.19 (configuration inputs most)
     - +0.02 to +0.06
   * - reduced
     - outputs
     - +0.06
     - -0.01
   * - reduced
     - reset pins, bound of 7.5 ns
     - +1.14
     - none reported by either side

A chip-level analysis that needs the last 0.23 ns at an input reads the netlist and SPEF instead of the model.
