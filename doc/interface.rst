Quillota-DEMOD interface
========================

This document gives what is seen at the ports and in the registers of ``demod``. The function behind them is defined in the Quillota-DEMOD specification. A cycle is one period of ``clk_core`` unless a ``clk_xpol`` cycle is named. Cycle t is the interval that follows rising edge t. An input that is high in cycle t is sampled at the edge that ends it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 7.518 ns
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``cp_main_valid``, ``cp_main_data``
     - in
     - 1, 20
     - ``clk_core``
     - co-polar main samples, I in [19:10], Q in [9:0]
   * - ``cp_div_valid``, ``cp_div_data``
     - in
     - 1, 20
     - ``clk_core``
     - co-polar diversity samples
   * - ``clk_xpol``
     - in
     - 1
     -
     - cross-polar clock, 7.518 ns nominal, asynchronous to ``clk_core``
   * - ``rst_xpol_n``
     - in
     - 1
     - asynchronous
     - cross-polar reset, active low
   * - ``xp_main_valid``, ``xp_main_data``
     - in
     - 1, 20
     - ``clk_xpol``
     - cross-polar main samples
   * - ``xp_div_valid``, ``xp_div_data``
     - in
     - 1, 20
     - ``clk_xpol``
     - cross-polar diversity samples
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_ready``
     - in, in, out
     - 1, 16, 1
     - ``clk_core``
     - configuration request stream
   * - ``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_ready``
     - out, out, in
     - 1, 16, 1
     - ``clk_core``
     - response and status stream
   * - ``steer_word``
     - out
     - 16
     - ``clk_core``
     - sampling-clock steering word. It rises when the samples come early, so the synthesizer delays the sampling
       clock as it rises.
   * - ``soft_valid``, ``soft_data``
     - out
     - 1, 24
     - ``clk_core``
     - soft symbols, I in [23:12], Q in [11:0]
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - scan chains
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - static per mode
     - scan shift enable and test mode

Every output is driven from a register. No combinational path runs from an input port to an output port.

Sample inputs
-------------

A sample is transferred in a cycle in which ``valid`` is high. There is no back-pressure. The nominal rate is two samples per branch in every 16 cycles. Samples offered while the domain is in reset are dropped. A sample that finds its buffer full can wait in a holding queue, and a sample that the buffer cannot keep is dropped (specification, Alignment buffers).

Soft symbol and steering outputs
--------------------------------

``soft_valid`` is high for one cycle per symbol, in cycle c0 + 3 of that symbol, with z on ``soft_data``. There is no back-pressure, and ``soft_data`` holds its value between symbols. ``steer_word`` changes only in cycle c0 + 12 of a symbol, so in the cycle in which ``soft_valid`` is high it holds the value computed from the previous symbol.

Configuration stream
--------------------

Both streams transfer a word in a cycle in which ``valid`` and ``ready`` are both high. ``cfg_in_ready`` and ``cfg_out_valid`` are registers, and ``cfg_in_ready`` is low while the core is in reset.

Framing words
~~~~~~~~~~~~~

Two word values are reserved on both streams.

.. list-table::
   :header-rows: 1

   * - word
     - value
     - meaning
   * - SYNC
     - ``16'hC35A``
     - start of framing, outside any packet
   * - ESC
     - ``16'hC35B``
     - the next word is a packet word XOR ``16'h0100``

Inside a packet, any word equal to SYNC or ESC is sent as ESC followed by the word XOR ``16'h0100``. A SYNC that is not escaped aborts any packet in progress on the request stream and makes the parser wait for a header.

Packets
~~~~~~~

A packet is a header, an address word and, for a write request or a read response, data words. Words below are as seen after escape decoding.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - [15:12]
     - marker, ``4'hA``
   * - [11:10]
     - op: 0 write request, 1 read request, 2 write response, 3 read response
   * - [9:7]
     - LEN, the number of data words less one (1 to 8 words)
   * - [6:0]
     - check, ``7'h7F ^ {2'b00, op, LEN}``

The address word holds the first register address in bits [7:0]. In requests bits [15:8] must be zero. A response copies the address word of its request. The unsolicited status packet has bit 15 of its address word set.

.. list-table::
   :header-rows: 1

   * - packet
     - words
   * - write request
     - header (op 0), address, LEN + 1 data words for registers address to address + LEN
   * - read request
     - header (op 1), address
   * - write response
     - header (op 2, same LEN), address
   * - read response
     - header (op 3, same LEN), address, LEN + 1 data words
   * - status
     - SYNC, header (op 3, LEN 3), ``16'h8000``, registers 0 to 3

Addresses wrap within eight bits. A write to a read-only or unused address is ignored, and a read of an unused address returns zero. Every request is answered.

Parser
~~~~~~

The parser has the states HUNT, HEADER, ADDRESS and DATA. After a ``clk_core`` reset it is in HUNT, in which every word except SYNC is dropped. SYNC moves it to HEADER from any state. In HEADER a word that is not a valid request header (wrong marker, wrong check, or op 2 or 3) moves it to HUNT. In ADDRESS a word with nonzero bits [15:8] moves it to HUNT. A read request is complete after its address word, and a write request after its last data word. The parser then returns to HEADER. Each data word of a write is written to its register in the cycle in which the parser processes it.

Port timing
~~~~~~~~~~~

The port behaves exactly as follows, so that a model can predict every word. Accepted request words enter an input queue of two words. In each cycle, in this order:

1. If the response generator holds no words and the input queue is not empty, the parser removes one word from the queue and processes it. An ESC word takes a cycle of its own. A completed request loads its whole response, already escaped, into the response generator.
2. If the response generator holds words and the output queue holds fewer than 32 words at the start of the cycle, the generator moves its first word to the output queue. A data word of a read response reads its register in the cycle in which its first word (the data word, or the ESC in front of it) is moved.
3. A word accepted on ``cfg_in`` joins the input queue, and a word taken from ``cfg_out`` leaves the output queue.
4. ``cfg_in_ready`` for the next cycle is set when the core is out of reset and the input queue will hold at most one word.

``cfg_out_valid`` is high whenever the output queue is not empty, with its oldest word on ``cfg_out_data``. A full ``cfg_out`` therefore stops the parser through the response generator and the input queue, and no word is lost. After a ``clk_core`` reset the status packet is loaded into the response generator in the first cycle in which the core acts.

Registers
---------

Registers are 16 bits wide. Unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - ``8'h00``
     - ID
     - read
     - ``16'hD3A0``
     - identifier
   * - ``8'h01``
     - VERSION
     - read
     - ``{8'h01, TAPS}``
     - [15:8] revision, [7:0] taps per branch
   * - ``8'h02``
     - STATUS
     - read
     - 0
     - [1:0] state (0 ACQUIRE, 1 TRACK, 2 FADE), [5:2] RUN mask, [9:6] FILL mask, [10] tap load pending
   * - ``8'h03``
     - SYMBOLS
     - read
     - 0
     - frames started, wrapping
   * - ``8'h04``
     - CTRL
     - read, write
     - ``16'h01AF``
     - [3:0] ENABLE, [4] RESTORE (write 1 to command a restore, reads 0), [7:5] ORDER (1 to 5, clamped), [8] ADAPT
   * - ``8'h05``
     - MU
     - read, write
     - 12
     - [4:0] LMS step shift (1 to 31, 0 is taken as 1)
   * - ``8'h06``
     - CARRIER_GAIN
     - read, write
     - ``16'h0E08``
     - [4:0] KP, [12:8] KI
   * - ``8'h07``
     - TIMING_GAIN
     - read, write
     - ``16'h0C06``
     - [4:0] TP, [12:8] TI
   * - ``8'h08``
     - LOCK_THRESHOLD
     - read, write
     - 64
     - compared with the error level
   * - ``8'h09``
     - FADE_THRESHOLD
     - read, write
     - 512
     - compared with the error level
   * - ``8'h0A``
     - MONITOR
     - read, write
     - ``16'h0004``
     - [3:0] AVG, [7:4] RESTORE_AGE, [11:8] CENTRE (0 to 8, clamped)
   * - ``8'h0B``
     - ACQ_TIMEOUT
     - read, write
     - 0
     - symbols, 0 disables
   * - ``8'h0C``
     - HOLD
     - read, write
     - 256
     - symbols in FADE
   * - ``8'h0D``
     - SAVE_INTERVAL
     - read, write
     - 1024
     - TRACK symbols between snapshots, 0 is taken as 1
   * - ``8'h0E``
     - STARVE
     - read, write
     - 8
     - [7:0] frame periods of silence, 23 cycles at least, 0 disables
   * - ``8'h0F``
     - ACQ_LEVEL
     - read, write
     - 682
     - [9:0] decision amplitude in ACQUIRE
   * - ``8'h10`` to ``8'h13``
     - DELAY_0 to DELAY_3
     - read, write
     - 0
     - [8:0] alignment delay in samples, clamped to 256; a write restarts the branch
   * - ``8'h14`` to ``8'h17``
     - DROP_0 to DROP_3
     - read
     - 0
     - [7:0] dropped samples, wrapping. A ``clk_xpol`` reset alone leaves DROP_2 and DROP_3 unchanged.
   * - ``8'h18`` to ``8'h1B``
     - EVENTS_0 to EVENTS_3
     - read, write
     - 0
     - [7:0] STARVED_b, [15:8] OVERFLOW_b, saturating; any write clears both
   * - ``8'h1C``
     - ERROR_POWER
     - read
     - ``16'hFFFF``
     - error level, ``min(avg, 65535)``
   * - ``8'h1D``
     - CARRIER_FREQ
     - read, write
     - 0
     - ``integ_c[31:16]``; a write sets ``integ_c`` to value x 65536
   * - ``8'h1E``
     - TIMING_INTEG
     - read, write
     - 0
     - ``integ_t[31:16]``; a write sets ``integ_t`` to value x 65536
   * - ``8'h1F``
     - SNAPSHOT
     - read
     - 0
     - [3:0] newest, [8:4] valid
   * - ``8'h20``
     - TAP_SELECT
     - read, write
     - 0
     - [1:0] branch, [5:2] tap
   * - ``8'h21``
     - TAP_I
     - read, write
     - 0
     - read: captured I part; write: I part of the next load
   * - ``8'h22``
     - TAP_Q
     - read, write
     - 0
     - read: captured Q part; write: Q part of the next load
   * - ``8'h23``
     - TAP_LOAD
     - read, write
     - 0
     - write: load the selected tap; read: [0] load pending

The reset value of the taps is zero, except tap ``TAPS/2`` of branch 0, which is 16384 (a gain of one). The RESTORE bit, the clamps and the restart on a ``DELAY_b`` write act on the write itself, so writing a register with its present value still restarts a branch. A clamp reads the field's bits alone, so ``16'h0200`` written to ``DELAY_b`` gives 0.

Tap access
~~~~~~~~~~

A write to TAP_LOAD makes a load of the selected tap pending, with the values last written to TAP_I and TAP_Q. A load written in cycle w is pending from cycle w + 1 and is applied at the first slot of that tap whose write cycle (c0 + 9 + k) is w + 1 or later, where it wins over a restore and over the LMS result. Only one load can be pending, and a second write to TAP_LOAD before the first is applied replaces it.

TAP_I and TAP_Q read the window value that the selected tap received at its slot in the latest update window. The captured value is visible from cycle c0 + 11 + k. A write to TAP_SELECT clears them to zero until the next window passes that tap, and wins over a capture in the same cycle. A tap index of ``TAPS`` or more selects no tap: a load to it writes nothing and is cleared at slot (branch, index mod 4) of the next window, and the capture reads zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - configuration write to ``CARRIER_FREQ`` or ``TIMING_INTEG`` in the cycle of a loop update
     - the configuration write wins
   * - write to ``EVENTS_b`` in a cycle with a starvation or overflow of b
     - the register is cleared and the event counted, so it reads 1
   * - tap load against an LMS update or a restore of the same tap
     - the tap load wins
   * - snapshot save against restore
     - never in the same window, since saves happen only in TRACK and a restore only in the first FADE symbol; a restore reads the entry that the save of the previous symbol completed
   * - write to ``DELAY_b`` against a frame start in the same cycle, or to ``CTRL.ENABLE`` against one in the next cycle
     - the restart acts first, so a restarted branch is not present in that frame
   * - commanded restore against a fade in the same monitor step
     - both lead to FADE, and one restore is performed
   * - the two ports of an alignment SRAM on one word
     - never: the read side reads only visible words, a co-polar sample is written only after the read side has fetched the word that it overwrites, and a cross-polar sample only when the synchronized released pointer shows the word free (specification, Alignment buffers)
   * - snapshot SRAM
     - the snapshot controller is its only client, and a save and a restore never address one SRAM in the same cycle
