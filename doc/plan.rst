=========================
Dazhou-JWG specification
=========================

Dazhou-JWG is the interference waveform generator of the GNSS test-system ASIC. It generates several
independent jammer sources, adds them to the satellite composite and delivers one complex sample per
clock cycle to the DAC. Up to eight chips of the test system drive the elements of one antenna array.
They receive the same configuration, the same seeds and the same epoch pulse, and their outputs must
then be equal sample for sample, so no register write or table access may change when a running unit
produces a sample.

The block is one flat hardened macro, ``jwg``, in IHP SG13G2 with the kit's SRAM macros. It is signed
off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also signed off at the fast corner.

The number of sources is the top-level parameter ``NUM_SOURCES``, legal from 3 to 5 and set to 3.
The value was taken from the first synthesis (synth-trial) as the one whose count of logic cells,
without buffers and ties, is nearest the 31,000 cells that the requirements estimate. That run gave
50,684 cells at three sources, 61,390 at four and 71,977 at five. Each source has three macros of its
own and the code memory is shared, so the block holds ``3 * NUM_SOURCES + 1`` SRAMs, ten at three
sources. The requirements' 13 SRAMs are those of four sources, which the derivative ``jwg4`` holds
(section Four-source derivative). The other legal values still build through the parameter.

Ports, registers, table windows and the rules for colliding requests are given in the interface
specification.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``jwg``
     - ``NUM_SOURCES`` source channels, the shared units, the pin-side registers
   * - ``jwg_apb_bridge``
     - APB4 slave in apb_pclk, four-phase request and acknowledge into clk
   * - ``jwg_regbus``
     - address decode in clk, a pipelined register bus to every unit, read data return
   * - ``jwg_source``
     - NCO, sine table, chip generator, pulse gate, modulator, waypoint sequencer, delay line, gain
   * - ``jwg_noise``
     - two noise generators and two 8-tap symmetric FIRs
   * - ``jwg_code_mem``
     - shared code memory and its round-robin reader
   * - ``jwg_summer``
     - satellite alignment, 24-bit sum, scale, saturation, DAC register
   * - ``jwg_bist``
     - March C- sequencer, with a collar (``jwg_bist_collar``) at each macro port
   * - ``jwg_sram_*``, ``jwg_clock_gate``, ``jwg_sync``, ``jwg_reset_sync``
     - wrappers, one for each macro type, for ``sg13g2_slgcp_1`` and for the synchronizers

A source channel is built from ``jwg_nco``, ``jwg_sincos``, ``jwg_chip_gen``, ``jwg_pulse_gate``,
``jwg_modulator``, ``jwg_waypoint``, ``jwg_delay_line`` and ``jwg_gain``, one module a file. The
source instances are ``u_source_<k>``, and each holds ``u_sine_ram``, ``u_waypoint_ram`` and
``u_delay_ram``. The code memory is ``u_code_mem/u_code_ram``. Inside every wrapper the kit macro is
``u_macro``.

Source channel
--------------

The NCO updates a 32-bit frequency accumulator and a 32-bit phase accumulator once a cycle, each with
one 32-bit add. The top ten phase bits address the sine table and select the quadrant. The chip
generator advances on the carry of a 32-bit chip-rate accumulator and takes its chips from the GPS C/A
Gold pair, from a memory code or from a 32-bit LFSR. The pulse gate is a 32-bit period counter
compared with a 32-bit width. The modulator forms the gated product of chip and tone, or the gated
noise streams when the source selects noise.

The waypoint sequencer steps through a 256-entry table of gain, delay and dwell, which carries the
range-dependent power and delay of the source's antenna. Entries can last a single sample, so the
sequencer prefetches two entries ahead. The delay line is a two-port macro written on port A and read
on port B in every running cycle, and the gain unit scales I and Q in two pipelined 16x17
multipliers.

A valid flag travels with the samples from the modulator to the gain unit. The summer adds zero for a
sample without it, and after a stop the source's clock stays on until the flag has left the gain unit
(the source is then draining).

Shared units
------------

The code memory holds four codes of 4,096 chips. Each source in memory mode keeps two code words, the
one in use and the next. When it moves into a new word it requests the following one, which then has 32
chips (at least 367 samples) to arrive. The reader serves the sources in round robin, one read a cycle,
while any source is armed or running, whatever the sources' chip modes. Every APB access to the code
memory, accepted or refused, pauses the rotation for one cycle and takes no source's slot. An armed
source loads both words for its start chip before the epoch and then sets CODE_READY.

The noise unit runs two LFSR generators, A and B, and shapes each stream with an 8-tap symmetric FIR
(four coefficients, pre-adders and four multipliers). A source that selects noise takes I from
stream A and Q from stream B.

The APB bridge passes each transfer to the clk domain as a four-phase request and acknowledge. The
register bus carries one request at a time, and a unit answers within 20 clk cycles of its request.
A whole core access, synchronizers and decode included, ends within 24 clk cycles (204 ns).

Pipeline and alignment
======================

Cycle n is the interval after rising clk edge n. A value on a pin in cycle n is sampled at edge n+1,
and a register holds X in cycle n when it loaded X at edge n.

Satellite path
--------------

A satellite sample that stands on ``sat_tdata`` in cycle k stands on ``dac_tdata`` in cycle k+6. The
latency is fixed for alignment with the satellite generator, so the path has six registers.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Register
     - Holds in cycle
     - Stage
   * - 1
     - k+1
     - input register beside the west pins
   * - 2
     - k+2
     - transit register in the middle of the die
   * - 3
     - k+3
     - one carry-save reduction of the satellite and every source sample, then one 24-bit
       carry-propagate add
   * - 4
     - k+4
     - partial products of the scale multiplier, reduced to carry-save form
   * - 5
     - k+5
     - final add and rounding
   * - 6
     - k+6
     - saturation, and the DAC register beside the east pins

Epoch and units
---------------

The epoch pin is registered at the west input register, which holds it in cycle e+1 for a pulse on
the pin in cycle e. One more register distributes it, so every unit sees ``epoch_pulse`` in cycle
p = e+2 and acts at edge p+1.

Source time t counts samples from the epoch at pin cycle e that started the source. Sample y(t)
stands at the source's output register in cycle p+14+t, next to the satellite sample of pin cycle
e+t+14 in register 2, and both enter register 3 at the same edge.

The noise unit started by the epoch at pin cycle e_n (p_n = e_n+2) holds its sample u on its output
register, with a valid flag, in cycle p_n+6+u. A source's modulator reads it in that cycle for its
own sample t when e+t = e_n+u.

The active scale loads the pending scale at every epoch and applies from the output sample whose
satellite stood on the pins in cycle e+14. A source's first sample, a stopped source's first zero and
a new scale therefore all meet the same satellite sample.

Number formats
==============

Values called signed are two's complement, and ``>>>`` is an arithmetic shift.

NCO and chirp
-------------

Phase and frequency are 32-bit words, one LSB of frequency being 117.5 MHz / 2^32 (27.4 mHz). At
t = 0 the frequency is FREQ_START and the phase PHASE_START, and
``phase(t+1) = phase(t) + freq(t) mod 2^32``.

Without a chirp the frequency stays constant. With a chirp (MODE bit 8) it steps by CHIRP_RATE every
sample and reloads FREQ_START once it would pass FREQ_STOP:

.. code-block:: text

   passed    = (rate > 0 and freq(t) + rate > FREQ_STOP)
            or (rate < 0 and freq(t) + rate < FREQ_STOP)
   freq(t+1) = passed ? FREQ_START : freq(t) + rate  (mod 2^32)

FREQ_START, FREQ_STOP, CHIRP_RATE and the frequency are signed 32-bit values. The sum in the test is
taken exactly, at 33 bits, so a signed overflow of the 32-bit add counts as passing the stop value.
A rate of zero never passes.

Sine table
----------

The table address is ``a = phase[29:22]`` and the quadrant ``q = phase[31:30]``. Word a holds the
cosine c in bits [15:0] and the sine s in bits [31:16] of 2π(a+0.5)/1024, as signed 16-bit values
limited to ±32767. Software computes and writes them. The tone is taken from the word as written:

.. list-table::
   :header-rows: 1

   * - q
     - I
     - Q
   * - 0
     - c
     - s
   * - 1
     - −s
     - c
   * - 2
     - −c
     - −s
   * - 3
     - s
     - −c

Negation is plain 16-bit two's-complement negation. The half-step offset and the limit keep the fold
free of overflow.

Chips
-----

The chip-rate accumulator starts at CHIP_PHASE and adds ``r = min(CHIP_RATE, 0x1649D0AD)``
(unsigned) every sample. The clamp is the 10.23 Mcps word, so a chip lasts at least 11.49 samples.
After each sample t in which the add carries out of 32 bits, the generator advances by one chip.
chip(t) is the chip in force at t, and chip bit 0 stands for +1, bit 1 for −1.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - MODE[1:0]
     - Source
     - Rule
   * - 0
     - none
     - chip bit 0
   * - 1
     - Gold pair
     - 10-bit registers g1 and g2, bit i-1 holding stage i. They start at GOLD_INIT[9:0] and
       GOLD_INIT[25:16]. The chip bit is ``g1[9] ^ g2[9]``. An advance shifts in ``g1[2]^g1[9]``
       and ``g2[1]^g2[2]^g2[5]^g2[7]^g2[8]^g2[9]`` at bit 0.
   * - 2
     - memory code
     - code c = MODE[5:4], chip index j starting at CODE_START[11:0] and advancing modulo 4,096.
       The chip bit is bit j mod 32 of code word 128c + j/32.
   * - 3
     - random
     - 32-bit LFSR s starting at LFSR_SEED. The chip bit is s[31], and an advance shifts in
       ``s[31]^s[21]^s[1]^s[0]`` at bit 0. A zero seed gives chip bit 0 for ever.

Pulse gate
----------

The counter starts at PULSE_START and steps as
``cnt(t+1) = (cnt(t) + 1 >= PULSE_PERIOD) ? 0 : cnt(t) + 1``, compared at 33 bits. The gate is open
while ``cnt(t) < PULSE_WIDTH``, all values unsigned 32-bit.

Modulator
---------

With MODE bit 2 clear the sample is ``x(t) = gate(t) ? chip(t) * tone(t) : 0`` for I and Q, the chip
negating both. With MODE bit 2 set it is ``gate(t) ? (A(u), B(u)) : 0`` with the noise sample
``u = (e + t) - e_n`` of the noise unit's run in force at pin cycle e + t, started at pin cycle e_n.
A run stopped by the epoch at pin cycle e_stop is in force up to pin cycle e_stop - 1, and the
sample is zero while no run is in force. Samples before the start are zero, x(m) = 0 for m < 0.

Waypoint entry
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - gain
     - unsigned, 0xFFFF full scale
   * - [24:16]
     - delay
     - samples, used as min(delay, 510)
   * - [25]
     - last
     - the entry stays in force once reached
   * - [26]
     - loop
     - after the entry the sequencer returns to WAYPOINT_START
   * - [31:27]
     - reserved
     - stored, no effect
   * - [63:32]
     - dwell
     - samples the entry stays in force, 0 acting as 1

The first entry is E(0) = WAYPOINT_START[7:0]. After its dwell, entry i is followed by
WAYPOINT_START if loop is set, stays in force if last is set, and is followed by (i+1) mod 256
otherwise. Loop takes precedence over last. The entries used are those in the table at the starting
epoch.

Delay and gain
--------------

For I and Q separately, with the gain unsigned 16-bit:

.. code-block:: text

   y(t) = (x(t - 1 - min(delay(E(t)), 510)) * gain(E(t)) + 32768) >>> 16

The result fits 16 bits without saturation. The delay line is written on port A at the write pointer
in every running cycle and read on port B at ``write pointer - 1 - min(delay, 510)`` modulo 512, so
the two ports never address one word in the same cycle, which the macro does not arbitrate. Words
not written since the source started read as zero, so data from before a start or a reset never
reaches the output. The longest delay is 511 samples (4.35 us).

Noise
-----

Each generator is a 32-bit LFSR with the random-chip step, advanced 16 steps a cycle. It starts at
NOISE_SEED_A or NOISE_SEED_B, and its sample is ``x(u) = state(u)[15:0]`` taken as signed, with
x(u) = 0 for u < 0. Each FIR has four signed 12-bit coefficients h0 to h3:

.. code-block:: text

   acc(u) = sum over k = 0..3 of h_k * (x(u-k) + x(u-7+k))
   out(u) = sat16((acc(u) + 1024) >>> 11)

The filter history is cleared by the epoch that starts the unit.

Summing frame and scale
-----------------------

The summer works in a 24-bit frame in which a 16-bit sample x stands as x * 32. Absent or invalid
satellite samples count as zero:

.. code-block:: text

   sum = sat * 32 + sum over sources with a valid sample of y * 32
   out = sat16((sum * scale + 4096) >>> 13)

Five full-scale sources and the satellite sum to at most 6 * 2^15 * 32 = 6,291,456, below 2^23, so
the sum never wraps. The scale is a 12-bit unsigned UQ4.8 value, 0x100 standing for 1.0.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Frequency
     - Use
   * - clk
     - 117.5 MHz (8.51 ns)
     - sample processing, macros, BIST (``BIST_CLK`` is clk)
   * - apb_pclk
     - 50 MHz (20 ns)
     - APB side of the bridge, asynchronous to clk

The constraints name each clock after its port, and there is no generated clock. Setup uncertainty
is 0.25 ns and hold uncertainty 50 ps on both clocks in every mode. The clocks cross only through the
bridge's synchronizers (``jwg_sync``, two flip-flops).

Each source, the noise unit and the BIST sequencer have a clock gate, ``jwg_clock_gate`` around
``sg13g2_slgcp_1``, with ``scan_en`` as its test enable. The gate is enabled while its unit is armed,
running or draining, or has a register, table or BIST access pending. An armed unit thereby sees the
epoch and a stopped one empties its pipeline. The configuration registers may sit on the free clock.

Every flip-flop is a scan flip-flop. Sixteen chains hold the clk domain, balanced within one flip-flop,
and a seventeenth holds the apb_pclk domain, so no chain crosses clocks. At three sources the clk
chains hold 519 or 520 flip-flops and the apb_pclk chain 94, as stitched in place-trial. No chain ends
on the first stage of a synchronizer. In the RTL the scan ports are declared and ``scan_out`` is tied
low, and the chains are stitched in layout. In test mode both reset synchronizers are bypassed to their
reset pins and every macro enable is held low. Table contents are kept through test mode when it is
entered while every source is IDLE and not DRAINING, BIST is not running and no APB transfer is in
progress, and left with both resets asserted. The resets clear the state that scan shifted in before
any macro can be enabled again.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - clk
     - apb_pclk
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - 8.51 ns
     - 20 ns, asynchronous to clk
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - 40 ns
     - 40 ns

Resets
======

Core reset
----------

``rst_n`` is synchronized to clk by ``jwg_reset_sync``, three flip-flops s1, s2 and s3 without
asynchronous clear, so both edges of the core reset are synchronous to clk. The macro enables and
the functional enables of the clock gates are ANDed with ``mem_allow = s2``, and ``core_rst_n = s3``
drives the asynchronous clear of every other clk-domain register. The macros are thereby disabled one
cycle before the registers that drive them are cleared, and no address, enable or gated clock
changes inside a macro's setup and hold window. Asserting the reset asynchronously would do that and
corrupt table contents that must survive.

A register holds its reset value in cycle m when s3 is 0 in cycle m, and s3 in cycle m equals
``rst_n`` in cycle m-3. A core reset clears every clk-domain register, configuration included, and
keeps the SRAM contents. The sources and the noise unit go idle and a running BIST stops. Its effect
at the ports is given in the interface specification, section Resets.

The bridge sees the core reset through two more flip-flops in apb_pclk (``core_in_reset``), again
with both edges synchronous. The clk-side response registers have no reset, so a transfer whose
acknowledge arrived before the reset completes normally.

APB reset
---------

``apb_presetn`` enters a two-stage synchronizer in apb_pclk, with asynchronous assertion and
synchronous release. It clears only the APB side of the bridge, and the core keeps running with its
configuration. The bridge's held address, write data, strobes and write flag have no reset, so a
request that has reached the core completes there on stable data while the APB side is in reset. Its
response is dropped, and the bridge starts from an idle handshake.

Let ``apb_presetn`` be first sampled high at edge p. The synchronizer's first stage takes 1 at edge
p and its second at edge p+1, which ends the clear after that edge, so the bridge's state machine
first acts at edge p+2. An APB master holds ``apb_psel`` until its transfer completes, and the idle
state machine starts a transfer on ``apb_psel`` alone, so a transfer whose setup phase was sampled
at an earlier edge is taken at edge p+2. A transfer sampled at edge s is taken at t = max(s, p+2).

While ``core_in_reset`` is set, the state machine sets ``apb_pready`` and ``apb_pslverr`` at edge t,
and the transfer completes at edge t+1. Only apb_pclk flip-flops take part.

With the core running, the state machine raises its request after edge t. Let c1 be the first clk
edge after that. The request synchronizer passes it at c2, the bridge issues it at c3, the register
bus registers it at c4, the unit answers at c5, the bus registers the answer at c6 and the bridge
raises its acknowledge at c7. An address in the window of no source is answered by the bus itself at
c4, one edge sooner. c1 falls up to one clk period (8.51 ns) after edge t, so the acknowledge rises
51.1 to 59.6 ns after edge t for a register (42.6 to 51.1 ns), after edge t+2 (40 ns) and before
edge t+3 (60 ns). The acknowledge synchronizer takes it at edge t+3 and passes it at t+4, the state
machine sets ``apb_pready`` at t+5, and the transfer completes at edge t+6. The acknowledge can rise
as little as 0.4 ns before edge t+3, so a synchronizer that resolves late, on either side of the
handshake, moves the completion to t+7. Nothing moves it earlier: even at an unbounded clk frequency
the acknowledge rises after edge t, and the transfer completes at t+4 at the soonest. A table access
adds the unit's own cycles between c4 and c5. Without its first stage the synchronizer would release
one edge sooner, and each of these completions would come one edge earlier.

The interface specification, section Resets, gives these edges at the ports. With ``test_mode`` high
the synchronizer is bypassed, so that scan can control the APB side's clear, and the state machine
acts from edge p.

Minimum lengths
---------------

``rst_n`` must stay low for at least 16 clk cycles (136 ns). The slowest path it must reach is the
bridge's view. ``rst_n`` can fall just after an apb_pclk edge, so the view's first flip-flop samples
it up to one period later and the second one period after that. The bridge needs one more period to
end a transfer in flight with PSLVERR and withdraw its request, 60 ns (7.1 clk cycles) in all. In the
core, s3 falls three cycles after ``rst_n`` is first sampled low, the macro enables one cycle
earlier, and the clear of the pipelines is asynchronous from there. The three synchronizer stages
have no reset and hold unknown values at power-up until they have sampled ``rst_n`` low three times.
At the minimum length the request is withdrawn at least 76 ns before ``rst_n`` rises, and the core's
request synchronizer leaves reset at least two cycles after that, so no stale request reaches the
core.

``apb_presetn`` must stay low for at least 16 apb_pclk cycles (320 ns). A request that reached the
core just before the reset takes up to the slowest core access to be answered, 204 ns. The core then
needs up to three clk cycles (25.5 ns) to see the withdrawn request and lower its acknowledge, and
the low acknowledge needs up to three apb_pclk periods (60 ns) to pass the bridge's two-flop
synchronizer. The sum is 290 ns, so the acknowledge is low before the APB side leaves reset, and the
synchronous release adds two more periods.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 33 12 15 20

   * - Use
     - Kit macro
     - Count
     - Size (um)
     - Wrapper
   * - delay line
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``NUM_SOURCES``
     - 685.49 x 219.77
     - ``jwg_sram_delay``
   * - sine table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``NUM_SOURCES``
     - 416.64 x 118.78
     - ``jwg_sram_sine``
   * - waypoint table
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``NUM_SOURCES``
     - 784.48 x 118.78
     - ``jwg_sram_waypoint``
   * - code memory
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - 416.64 x 191.34
     - ``jwg_sram_code``

``A_DLY`` and ``B_DLY`` are tied to 1. APB byte strobes become the macros' bit masks.

SRAM timing rules
-----------------

At the slow corner the clock-to-output time is 6.6 ns for the 2P 512x32 macro, 6.4 ns for the 1P
512x32 and 5.2 ns for the 1P 256-word macros. With the 5% derate and the setup uncertainty the 2P
macro leaves 8.51 − 0.25 − 1.05 x 6.6 = 1.33 ns for the wire and the capture register's setup.
Every macro output is therefore captured by a register beside its pins, with no logic between.

Address and data inputs need 0.85 to 1.16 ns of hold at the slow corner and 0.34 to 0.46 ns at the
fast corner. The tree clocks the macros up to 0.25 ns ahead of the registers around them, which
helps both the output path and input hold, and delay cells close the rest of the hold. Address and
data have about 0.7 ns of negative setup, and the enables 0.3 to 1.0 ns of positive setup, which
leaves several nanoseconds of input setup slack.

No macro may be accessed in the cycle before or after its ``*_BIST_EN`` changes.

BIST
====

BIST runs March C- ({w0}; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); {r0}) on every macro at
once, each over its own depth. The sequencer makes four passes in this order:

#. solid background through port A
#. solid background through port B
#. checkerboard through port A
#. checkerboard through port B

It broadcasts one command a cycle over the largest depth, and each collar acts only on its own port
and on addresses below its depth. The single-port macros have their collar on port A, so they take
part in the first and third passes. The checkerboard word for data bit d at address a is
``{W{d}} ^ {W/2{2'b10}} ^ {W{a[0]}}`` for a macro of width W, and the solid word is ``{W{d}}``.

The collar is registered. It holds the address, the control bits and the two background bits,
fans the background out to the data pins and compares the captured read data into a sticky fail
bit. It holds ``*_MEN`` and ``*_BIST_MEN`` low in the cycle before and after every change of
``*_BIST_EN``, and each wrapper asserts that rule. The sequencer waits at least four cycles (eight as
built) after it changes the BIST mode before its first command, after its last command before
changing the mode back, and after its last read before it reads the fail bits.

The passes take 10 operations x 512 addresses x 4 = 20,480 commands. With the three waits a run
lasts about 20,510 clk cycles from the accepted start to BIST_DONE, inside the limit of 25,000.
Table contents are undefined after BIST. The BIST run of the testbench must pass on the final
netlist.

Floorplan
=========

Data flows from west to east, so the outline is a 1.5:1 rectangle, wider than tall. At RTL freeze
it is 2,391 x 1,594 um (3,811,254 um2). The target is 53% utilization on the routed design, taken
on the area that the macros, their halos and the keep-out leave.

Outline
-------

At ``NUM_SOURCES`` = 3 the ten macros cover 959,677 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Area (um2)
     - Count
     - Total (um2)
   * - 2P 512x32
     - 150,650
     - 3
     - 451,950
   * - 1P 256x32
     - 49,488
     - 3
     - 148,465
   * - 1P 256x64
     - 93,181
     - 3
     - 279,542
   * - 1P 512x32
     - 79,720
     - 1
     - 79,720

With a 20 um halo around each, they block 1,281,000 um2. The keep-out takes 12% of the outline.

The first outline, 2,250 x 1,500 um, was estimated for four sources and about 690,000 um2 of cells.
At three sources the placed cells came to 998,000 um2 after scan replacement and repair and filled
62.6% of its free rows before any clock tree (place-trial). The outline was then widened at 1.5:1 to
2,430 x 1,620 um, where the same cells took 48.6% of the free rows and left room for the tree and
the repair after it.

At RTL freeze the outline is recomputed from the routed design at 2,430 x 1,620 um. The routed
design of route-trial, with the buffer at every signal port that signoff-1 called for, holds
1,047,707 um2 of cells without fill. That is 50.5% of the 2,074,076 um2 that the macros, halos and
keep-out leave in that outline (floorplan check of place-trial). The area taken by the macros, their halos and the core insets is
held at its value there, B, and the keep-out scales with the outline A:

.. code-block:: text

   B = 0.88 x 3,936,600 - 2,074,076 = 1,390,132 um2
   A = (1,047,707 / 0.53 + B) / 0.88 = 3,826,000 um2

which is about 2,396 x 1,597 um at 1.5:1. Trial routings were made at 2,397 x 1,598 um and then at
2,391 x 1,594 um for commit c7882a0. At 2,391 x 1,594 um the routed design took 1,044,249 um2 of
cells on 1,971,951 um2 of free area (52.96%), and that size is the outline at freeze. In signoff-2,
whose routing also repairs slew and load at global route, the routed design takes 1,049,737 um2 on
the same free area (53.2%).

The macro rows fit this outline with every channel wider than 100 um (section Macro rows), so no
room had to be made into halo.

Keep-out
--------

The chip's clock synthesizer takes a square of 12% of the outline at the north-east corner. Its
side is rounded up to the manufacturing grid, which gives 676.28 um (457,355 um2), from x 1,714.72
to 2,391 and y 917.72 to 1,594 um. It carries a placement blockage and routing obstructions on every
layer from Metal1 to TopMetal1, and the power grid stops at its edge.

The rows stop 1 um short of the keep-out, because a cell's n-well reaches past the cell boundary.
Before that margin was added, the keep-out check on the GDS of the first routed design at this
outline found the n-well of the fill cells along the west edge 0.08 um inside the keep-out.

Macro rows
----------

Macros are placed in R0 or MX only, so their Metal2 pins face a channel. A channel is at least 100
um between the facing macro edges. Macros side by side or back to back stand one halo (20 um)
apart. The rows are placed from the south and alternate MX and R0, so each pair of rows faces its
pins into one channel and pairs stand back to back. Positions are snapped to the site (0.48 um) and
row (3.78 um) grid, and the height left over in a column is shared out among its channels.

The west column holds six rows, from the south: waypoint table 0, sine tables 0 and 1, waypoint
table 1, the code memory, waypoint table 2 and sine table 2. The row of two sine tables is the
widest and spans x 30.24 to 883.68 um. The six rows hold 785.2 um of macro height, which leaves
three channels of 217.64 um each at the frozen outline. The middle column holds the three delay
lines at x 903.84 to 1,589.33 um, one to a row. The first two rows face a channel of 415.27 um, and
the third faces the 422.83 um up to the north core edge. These are the positions of the signoff-2
floorplan.

The middle column and its halo end at x 1,609.33 um, 105.39 um west of the keep-out. The keep-out
side is 0.283 W, so the columns fit beside it in any outline at least 2,245 um wide.

Regions
-------

The region bounds are those of the floorplan check, which takes each column to the east halo of its
macros. Utilization is the cell area without fill and decap cells over the area that macros, halos
and keep-out leave in the region, on the placed and the routed design of closure-1.

.. list-table::
   :header-rows: 1
   :widths: 16 22 44 18

   * - Region
     - Extent (um)
     - Contents
     - Placed, routed (closure-1)
   * - West column
     - x 0 to 903.68
     - waypoint tables, sine tables and the code memory. NCOs, sine and cosine folds, chip
       generators, modulators, waypoint capture and step logic, code reader, epoch and satellite
       input registers
     - 53.3%, 56.7%
   * - Middle column
     - x 903.68 to 1,609.33
     - the delay lines. Delay pointers, read masks, pulse gates, satellite transit register
     - 55.8%, 58.8%
   * - South-east
     - x 1,609.33 to 2,391, outside the keep-out
     - noise unit, gain multipliers, summer and DAC register at the east pins, APB bridge,
       register decoder and BIST sequencer at the south pins
     - 46.4%, 47.3%
   * - Whole block
     - 2,391 x 1,594
     -
     - 51.4%, 53.7%

The south-east region includes the strip, 105.39 um wide, between the middle column and the
keep-out. The check counts the free area inside the core (1,971,951 um2), while placement counts the
rows, so the two give slightly different figures for the same cells.

The whole block is held to 53% within a point on the routed design, and the two columns to 50 to 60%.
The south-east is held to 44 to 52%, under the block's figure, for three reasons that the layout shows.
It lies farthest from every tap (the nearest is the south tap at 5W/8, 0.9 mm west of the east edge),
and the grid stops at the keep-out's edge, so both rails have their worst drop in this region: at the
east edge south of the keep-out in signoff-2, and along the keep-out's west edge once the power-virus
window counted full load only (closure-1). It holds the gain multipliers and the summer, the densest switching of the block, together with the clock
buffers of the macros' west neighbours. And the DAC pins leave the east edge in one band of 54 um, where
the summer's 33 output wires converge. A lower density there keeps the current per unit area and the
routing at the DAC edge down, and the columns carry the difference. Moving the noise unit into the
south-east by a placement region was tried and dropped, because the placer held the region exclusive
(run record region-fence). Placement runs at a global density of 0.62 with no region constraint, and
the floorplan check holds each region to its band, 44 to 60% before the clock tree.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Edge
     - Layer
     - Pins
     - Placement
   * - west
     - Metal3
     - 34
     - ``epoch``, ``sat_tvalid`` and ``sat_tdata``, centred on the lowest west channel, y 264.18 to
       319.62 at a pitch of 1.68 um
   * - east
     - Metal3
     - 33
     - ``dac_tvalid`` and ``dac_tdata``, centred between y = 100 and 800 um, y 423.36 to 477.12 at
       a pitch of 1.68 um
   * - south
     - Metal2
     - 132
     - clock, reset, test and APB pins, x 1,629.60 to 2,321.28 at a pitch of 5.28 um, east of the
       middle column

The pitch of 1.68 um is four routing tracks. The south pitch is the widest whole number of sites
that fits the pins between the middle column's halo and the east core edge, 20 um in from each. No
signal pin is on the north edge.

Power grid
==========

The block uses Metal1 to TopMetal1. TopMetal2 belongs to the chip, whose straps feed each rail (VDD,
VSS) at five taps, three on the south edge at x = W/8, 3W/8 and 5W/8 (298.875, 896.625 and
1,494.375 um) and two on the west edge at y = H/4 and 3H/4 (398.5 and 1,195.5 um). Each tap is a
block pin on TopMetal1. A south tap is 20 x 13.51 um on its bar of the south bus, VDD centred at
y 8.395 um and VSS at y 23.545 um. A west tap is 12 x 20 um on its strap of the west bus, VDD
centred at x 16.08 um and VSS at x 31.08 um.

.. list-table::
   :header-rows: 1
   :widths: 18 13 15 17 37

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Placement
   * - Metal1
     - horizontal
     - 0.44
     - one row
     - followpins on every row
   * - Metal5
     - horizontal
     - 2.0
     - 37.8 for each net
     - midway between two rails, over the macros too
   * - TopMetal1
     - vertical
     - 8.0
     - 65.6 for each pair
     - VDD and VSS pairs 4.0 um apart, one pair centred on the narrowest piece of row, 26 pairs up
       to the keep-out. The VSS strap of the last pair lies under the keep-out's west edge and
       stops south of it.
   * - TopMetal1
     - vertical
     - 8.0
     - 32.8 for each pair
     - south of the keep-out, a second set at half pitch between the first, 20 pairs in all
   * - TopMetal1
     - vertical
     - 12.0
     - one pair
     - west bus along the west core edge, 3.0 um apart, carrying the west taps
   * - TopMetal1
     - horizontal
     - 13.51
     - one pair
     - south bus between the die and core edges, VDD outside and VSS inside, carrying the south taps

The strap counts are those of the signoff-2 layout. The Metal5 straps lie midway between rails
because a strap over a rail would block that rail's via stack to TopMetal1. Every TopMetal1 strap
runs down to its own bar of the south bus. A VDD strap east of the west bus passes under the VSS bar
on a Metal5 jumper, and the bus joins straps through the grid's multi-cut via arrays, because a
single cut breaks the minimum-cut rule on wires this wide.

The Metal5 straps also cross the macros' Metal4 supply pins, which connect ``VDD!`` and
``VDDARRAY!`` to VDD and ``VSS!`` to VSS. The macros block Metal1 to Metal4, so straps over them are
Metal5 and TopMetal1 only, and added straps take tracks from the channels beside them. Each grid
change is therefore followed by a routing and a timing run.

The limit is 2% static drop per rail at 1.2 times the power-virus current. Static drop scales with
current, so at the virus current the limit is 2% / 1.2 = 1.667%, taken as 1.66%, which is 19.9 mV
at 1.2 V. The region south of the keep-out, where the summer meets the DAC edge, is farthest from
every tap. The grid is twice as dense there and the summer is kept compact.

Power-virus vector
------------------

Power and drop are taken from the testbench run ``+test=virus`` between the figures
``virus_start_ns`` and ``virus_end_ns``, a window of 2,800 ``clk`` cycles at full load. It opens 600
cycles after the epoch, once the longest delay line has filled, and no configuration or stop reaches
the block inside it. Every source runs random chips at the top chip rate with a chirp at the widest
sweep, both noise streams run, and the satellite input is at full scale. The waypoint tables hold 16
entries of dwell 1 that loop, so each source steps every cycle.

``make macro-access`` counts each macro port's enabled cycles in the window with a monitor bound to
the macros. Every port of the ten macros is accessed in each of the 2,800 cycles, the code memory
included, whose round-robin reader runs while any source is armed or running. No access power is
added by hand (``[power] macro_mw`` stays unset). For reference, the typical Liberty gives these
energies per access on the clock pin, which at 117.5 MHz and one access a cycle make 58.5 mW for the
ten macros:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Energy per cycle
     - Power each at 117.5 MHz
   * - 1P 256x32 (sine), read
     - 3
     - 26.01 pJ
     - 3.06 mW
   * - 1P 256x64 (waypoint), read
     - 3
     - 49.63 pJ
     - 5.83 mW
   * - 2P 512x32 (delay), write on A and read on B
     - 3
     - 42.32 + 36.01 pJ
     - 9.20 mW
   * - 1P 512x32 (code memory), read
     - 1
     - 36.01 pJ
     - 4.23 mW

Before the window was set, the power of signoff-2 (36.5 mW) was averaged over the whole run, which is
mostly table loading over APB, and the waypoint tables were read only for the first 16 cycles after
the epoch.

Decoupling
----------

Decap cells go in after the repairs at global route and before detailed routing. OpenROAD's drop
analysis of VDD, fed at its five taps, guides them to the rows with the largest drop. In closure-1,
2,913 of the 3,738 cells went into the south-east (1,871 of them within 400 um of its east edge and
south of the keep-out), 574 into the middle column and 256 into the west column. The target is 150 pF. Each cell's
capacitance is its gate area in the kit's netlist at the oxide capacitance of the thin-oxide devices
(2.24 nm, 15.4 fF/um2): 44 fF for ``sg13g2_decap_8`` and 22 fF for ``sg13g2_decap_4``. The block
draws far more charge in one cycle at the virus power than 150 pF could hold, so the decap cells only
smooth the local peaks of the logic around them, and the grid carries the average current that the
static drop judges. A larger target costs leakage, 0.79 uW for each ``sg13g2_decap_8`` at the typical
corner. The fill goes in after them, and the ECO stage takes out only the fill, since
``remove_fillers`` would take the decap cells as well.

An earlier flow put decap cells in the fill step and broke rule M1.b. Placed before detailed routing,
as here, they pass the rule deck.

Drop
----

closure-1 measured the drop at the power-virus window and the typical corner, with 140.1 mW in the
block, or 117 mA through each rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 1.2 V
     - Location
   * - VDD
     - 9.38 mV
     - 0.78%
     - west edge of the keep-out, about x 1,656, y 1,331 um
   * - VSS
     - 8.88 mV
     - 0.74%
     - west edge of the keep-out, about x 1,708, y 1,070 um

The grid carries the straps only up to the keep-out, so the strip between the middle column and the
keep-out is fed from the south alone and has the longest path to a tap. signoff-2 had measured 3.58
mV and 3.33 mV at the east edge south of the keep-out, over the whole run rather than the window. The
block's drop at 1.2 times the virus current is 0.94%, which leaves the chip 1.06% of the 2% budget for
its own TopMetal2 drop to the taps. The grid was not changed for closure-1.

``make ir-map`` draws a map of each rail from the sign-off results into ``doc/ir/``.

Clock tree
==========

``clk`` enters on the south edge at x 1,629.60 um. Its trunk is a chain of ``sg13g2_buf_16``
buffers at most 250 um apart, running north from the pin and then west to the trunk end. The die
centre lies in a delay line, so the trunk ends at the nearest row south of the centre that is clear
of every macro and its halo. The trunk nets are routed on Metal4 and Metal5 at double width and
spacing, and repair leaves them alone. Below the trunk the tree is balanced to clusters of at most
eight sinks, and every clock net above the leaves keeps to Metal4 and Metal5. A clock net that
drives registers straight from a port or a clock gate gets one buffer of its own.

Insertion delay is at most 3.0 ns, to balance with the satellite generator, and skew at most 0.6 ns
at the slow corner. Both are measured over every sink of the tree, macro clock pins included, by a
project script on the routed layout. The macro clock pins may be scheduled up to 0.25 ns early,
which leaves the flip-flops 0.35 ns of skew. After the tree, a macro whose clock pins lead the
register mean by more than 0.15 ns gets a buffer in front of them, because the routed tree reaches
the macros about 0.06 ns earlier than the estimate at that point. Without that buffer the code
memory was clocked 0.275 ns early in route-trial.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sinks (macro clock pins)
     - Insertion delay (ns)
     - Skew (ns)
   * - route-trial, 2,430 x 1,620 um
     - 8,338 (26)
     - 2.185
     - 0.274
   * - signoff-2, 2,391 x 1,594 um
     - 8,338 (26)
     - 2.132
     - 0.234
   * - closure-1, 2,391 x 1,594 um
     - 8,338 (26)
     - 2.265
     - 0.332

On the closure-1 layout the macro clock pins lie between 0.168 ns ahead of the register mean and
0.029 ns after it, inside the 0.25 ns that the macros may lead.

Design rules
------------

The constraints hold every data pin to a transition of 1.2 ns and every pin of the clock network to
0.25 ns, at every corner, and every net to a fanout of 8.

* The cells' Liberty allows 2.5 ns, the edge of its tables, and the SRAM macros' data and control pins
  0.595 ns, which Liberty applies itself. At 2.5 ns a flip-flop's setup time and a gate's delay are
  read at the corner of the table, and a slow edge on a long wire is the first to be upset by
  crosstalk. 1.2 ns is about one seventh of the ``clk`` period, and the block met it after repair on
  every net. It is also the transition that the chip may present at the block's inputs.
* The clock limit follows from the sign-off rule of 150 ps on clock pins at the typical corner. The
  tree's slews at the slow corner are about 1.36 times those at the typical corner (0.233 and 0.171 ns
  on the worst pins of closure-1), so 0.25 ns at the slow corner corresponds to about 0.18 ns at the
  typical one, and sign-off's own rule then binds the register clock pins. The SRAMs' clock pins are characterized up to 0.595 ns, and their datasheet gives their
  timing at the table's middle, which this limit keeps. The tree is built with ``sg13g2_buf_2`` to
  ``sg13g2_buf_16`` in clusters of at most eight sinks, which meets the limit at the slow corner with
  17 ps to spare in closure-1.
* The fanout limit repeats the cells' own Liberty limit, which binds the clock tree as well.

``make clock-slew`` reads the slew at every pin of the clock network (ports, tree buffers and
inverters, clock gates, register and macro clock pins) on the final layout, at the slow, typical and
fast corners in both modes, each corner in a session of its own with its own SPEF, and fails on any
pin over the limit that it takes from the constraints. It was seen to fail with 368 pins over a limit
of 0.1 ns.

Buffering
---------

Synthesis leaves the core reset (8,276 loads behind the test-mode bypass mux), the scan enable (8,411
flip-flops) and the BIST pattern nets of the macros (16 or 32 macro pins each) far over the fanout
limit of 8. Timing-driven placement used to buffer them with its own repairs, which it kept: the
smallest buffer that met the Liberty slew of 2.5 ns on each stage, strung into chains of up to 43 in
series on the reset and 31 on the scan enable, most of them ``sg13g2_buf_1`` and ``sg13g2_inv_1``.
The same repairs put chains of the smallest cells on long data wires.

The flow now holds these control nets out of placement's repairs and builds a tree for each after
placement (``flow/buffer_trees.tcl``). The loads are cut by recursive bisection into groups of at most
eight, each group gets a buffer at its centre of gravity, and the new buffers' inputs form the loads
of the next level. Each buffer is the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` whose
estimated load (pin capacitance plus a star of wires at 0.2 fF/um) stays under 60, 120, 240 or 480 fF.
The reset and the scan enable get four levels each. The nets below each root are kept under
``dont_touch``, so later repairs leave the trees as built, and the roots stay open to repair, which
sizes their drivers and adds repeaters on the long top nets. Tie cells get one cell a load. The
smallest buffer and inverter are kept for synthesis, so every repeater that the flow adds is at least
``sg13g2_buf_2`` or ``sg13g2_inv_2``. ``make buffer-classes`` sorts every buffer and inverter added
after synthesis by the net that it serves, and runs record closure-1 gives the table before and after.

Flow
====

Synthesis keeps every register. The back end then runs these stages, each saving a database:

#. floorplan, with macro and pin placement by query
#. scan replacement
#. power grid
#. placement: global placement with the control nets held out of its repairs, scan stitching by
   location, a buffer at every signal port, a tie cell a load, repair, the control nets' buffer trees
   and detailed placement
#. clock tree, a re-read of the constraints with propagated clocks, and repair of design rules,
   setup and hold
#. routing: global route, repair of slew, load, setup and hold on the global route's wires, antenna
   repair, decap cells, fill cells, detailed route
#. ECO on the routed database: sign-off's extraction of the routed layout, repair of slew and load
   with a margin of 15%, of setup with a margin of 0.1 ns and of hold with a margin of 0.05 ns on the
   extracted wires, removal of cells that drive nothing, fill, incremental detailed route
#. final: netlists, DEF, LEF abstract with the block's outline and the keep-out open, the GDS merge,
   SPEF for the three RC corners, an SDC for each mode and a Liberty view for each corner and mode,
   each view written in a session of its own

Slew and load are repaired at global route with a margin of 20%, because after a repair at placement
alone the extracted wires of long nets came out up to 18% over the limits. The SPEF views come from
one extraction with the kit's OpenRCX rules and the technology LEF's via resistances, with the
capacitance scaled by 1.12 at maximum RC and 0.88 at minimum RC, as sign-off scales it. On the
layout of closure-1 every net of the three files equalled sign-off's own extraction, compared net by net for resistance,
ground and coupling capacitance.

Hold margin
-----------

Hold is repaired three times. After the clock tree and at global route the flow repairs it on its own
wire estimate with a margin of 0.1 ns, the margin that the SRAM macros' address and data pins needed.
That estimate is not sign-off's extraction, whose coupling reads differently, and closure-1 ended at
+0.027 ns at the fast corner on the code memory's address pins. The ECO stage therefore extracts the
routed layout with sign-off's engine, rules and corner scaling (the same script as the hand-off
SPEF), reads the slow and fast parasitics into the repair session, and repairs hold to a margin of
0.05 ns at both corners. The scan enable is left free for that repair, so that one pass covers the
paths of both modes. Setup is kept at its margin of 0.1 ns meanwhile, and is reported again at the
slow corner on the same database after the repair.

The margin covers the nets that the repair changes, which are timed on the router's estimate until
they are extracted again, and the difference between the block timed alone and timed flat in the
chip, which is a few picoseconds. On the rebuilt layout sign-off read the worst fast-corner hold
0.009 to 0.012 ns better than the repair session (runs hold-margin-0.1 and closure-2). The repair
adds whole delay cells, so it overshoots its margin: with 0.05 ns the worst hold in the repair
session came out at 0.088 ns. A margin of 0.1 ns (run hold-margin-0.1) gave 0.128 ns at sign-off but
took 1,150 cells (10,995 um2) and put the routed utilization at 54.4%, outside the band of 52 to
54%. A margin of 0.07 ns took 553 cells and 0.05 ns 227 cells (2,081 um2).

Unloaded cells
--------------

Timing repair can leave a buffer behind whose load it later moved to another driver. The ECO stage
removes every standard cell whose outputs drive no input pin and no port, repeats that for the cells
that drove the removed ones, and takes the wires of their input nets off, so that the incremental
route connects them again. Cells without an output (decap, tap, fill and antenna cells) and macros are
not touched. ``make buffer-classes`` fails the final layout on any buffer or inverter without a load.

Abstract
--------

The LEF abstract's SIZE is the whole 2,391 x 1,594 um rectangle, because LEF has no other form for a
block's size. The block's rectilinear outline, the L-shaped area without the keep-out, is given on
the OVERLAP layer as two rectangles (the south band up to y = 917.72 um and the part west of
x = 1,714.72 um), and every routing layer from Metal1 to TopMetal1 is blocked by the same two
rectangles. The final stage checks the written abstract, and ``make check-abstract`` checks it again
against the die and the keep-out of the final DEF: the outline and each layer's obstructions must not
reach into the keep-out, must not overlap one another, and must cover the rest of the die, and no pin
may lie in the keep-out. ``make check-abstract-fault`` runs the check on two altered abstracts, one
whose outline covers the keep-out and one that leaves the west part out, and fails unless the check
rejects both.

Timing views
------------

A Liberty view is written for each corner and each mode from the routed layout, its corner's SPEF and
the mode's constraints, each in a session of its own. ``make liberty-check`` compares every view with
the block's own timing on the same layout, corner and mode. The block is timed with its parasitics
and constraints, and the view is timed as the only instance of a wrapper with the same clocks,
uncertainty, derates, port budgets, driving cells and loads. For every input the check compares the
latest and earliest arrival at the port that leaves zero setup and hold slack, for every output the
latest and earliest arrival, and for each clock pin the minimum and maximum clock tree path against
the block's latency at its registers and macros. It fails on a difference over the tolerance, on an
arc that only one side has, on a view arc that no constraint reaches and on anything that does not
read.

The tolerance is 0.02 ns for every arc, and 0.3 ns more for every pF of the input's capacitance on
setup and hold. Outputs, clock tree paths and the inputs with short nets agree within 0.015 ns at all
three corners, which is the interpolation of the view's tables and the slew at the ports. The view
stands an input's RC net in as one pin capacitance, so the driving cell's delay and the net's delay
divide differently than in the block, and the difference grows with the net: 0.013 ns at 0.117 pF
and 0.071 ns on the satellite inputs at 0.265 pF (slow corner), against a tolerance of 0.094 ns there.
The two points grow about as the square of the capacitance (0.95 and 1.01 ns per pF squared), so an
input net of more than about 0.35 pF would pass the allowance. The tolerance was set on this layout's
nets alone.

In shift mode the check's timer takes a clock gate's output as constant while its functional enable is
held low, although the test enable keeps the clock running. The check therefore sets the gates' enables
high in that mode, which gives the same gate output. The sign-off timer clocks every register in shift
mode without this.

The reset pins are bounded inside the block by a path delay of 8.5 ns that ignores the clock
latency. A setup arc against the clock would count the capture clock's latency into that bound (1.85
ns too optimistic for ``rst_n`` at the slow corner), so the views carry no arc for them and the check
fails a view that does. ``make liberty-check-fault`` raises the setup table of ``epoch`` by 0.3 ns in a
copy of the slow functional view and fails unless the check rejects the copy and names that arc.

The project's own checks cover what the sign-off command does not measure:

.. list-table::
   :header-rows: 1
   :widths: 20 44 20 16

   * - Check
     - Target
     - Input
     - Make target
   * - floorplan and scan
     - utilization of the block and of each region, keep-out, pin sides and layers, macro
       orientation, halos and channels, five supply pins per rail at their tap positions on
       TopMetal1, routing layers, chains
     - placed and routed design
     - ``check-floorplan``, ``check-routed``
   * - clock tree
     - insertion delay at most 3.0 ns and skew at most 0.6 ns over every sink
     - routed layout and its SPEF
     - ``clock-check``
   * - scan shift
     - a pattern shifts through every chain
     - final netlist
     - ``scan-check``
   * - four-state reset
     - no control output unknown after reset
     - RTL
     - ``xcheck``
   * - keep-out
     - no shape in the keep-out, no TopMetal2 or TopVia2, outline 1.5:1
     - final GDS
     - ``check-keepout``
   * - IR drop
     - worst static drop per rail at most 1.66%
     - sign-off results
     - ``ir-map``
   * - clock slew
     - at most 0.25 ns at every pin of the clock network, each corner and mode
     - routed layout and the SPEF of each corner
     - ``clock-slew``
   * - buffer classes
     - a table of the buffers added after synthesis by the net they serve, and no buffer or inverter
       without a load in the final layout
     - placed, routed and final layouts
     - ``buffer-classes``
   * - timing views
     - every arc of each Liberty view within its tolerance of the block's timing, each corner and mode
     - final layout, SPEF and views
     - ``liberty-check``, ``liberty-check-fault``
   * - abstract
     - outline on the overlap layer and obstructions of every routing layer cover the die except the
       keep-out, no pin in the keep-out
     - LEF abstract and final DEF
     - ``check-abstract``, ``check-abstract-fault``
   * - macro access
     - every macro port accessed in every cycle of the power-virus window
     - RTL and testbench
     - ``macro-access``
   * - final-netlist equivalence
     - the final netlist proved equal to the RTL (at an ECO level its patched copy) at every output and macro
       pin with ``scan_en`` at 0, and a copy with one multiplier gate complemented rejected
     - final netlist and RTL
     - ``equiv-final``, ``equiv-final-fault``

``make signoff`` builds every stage from a clean checkout to the GDS and the hand-off views, runs
the sign-off command on that layout, and then runs every check above. On every landing CI runs the
sign-off command's lock, design, bench, coverage and mutant groups, the four-state reset check, the
flow through placement, equivalence of the placed netlist with the RTL, the sign-off command's
early check on the placed DEF and the floorplan check. The level name is ``jwg``, and its limits
are locked in ``signoff/jwg.limits.toml``. The tools that run each step are listed in ``tools/``.

RTL freeze
----------

The RTL is frozen at commit 3c4f0ff ("Refuse BIST_START while a source drains"). From there on a
change to the RTL needs a reason from a report, a review or a failing test. The outline was
recomputed at the freeze (section Outline).

Runs
----

route-trial took the flow through the clock tree, routing and the GDS at 2,430 x 1,620 um.
signoff-1, the first whole sign-off run, took that layout through the sign-off command. Of its
checks 26 passed, and structure, crossings, electrical (a buffer missing at the signal ports) and
the run record failed. The causes and fixes are in the run record of signoff-1. signoff-2 took the
frozen outline through the whole sign-off and gave SIGNOFF PASS with 29 checks passed, but the power
was averaged over the whole virus run and the south-east region missed the first band of 50 to 60%.
closure-1 rebuilt the layout with the power-virus window, the buffer trees, the decap cells and the
design rules, and gave SIGNOFF PASS with 29 checks passed and every project check passing.
hold-margin-0.1 repaired hold on sign-off's extraction with a margin of 0.1 ns and failed the routed
utilization band, so the margin became 0.05 ns. closure-2 took that layout, with the checked timing
views, the abstract's outline and the kit's macro models, through the whole sign-off with SIGNOFF PASS
and every project check passing. The block is signed off on that run.

Four-source derivative
======================

The derivative ``jwg4`` is the block at four sources, hardened in an outline of its own. Its top module
``jwg4`` (``rtl/jwg4.sv``) has the block's ports by name, width and direction and instantiates ``jwg`` with
``NUM_SOURCES`` = 4 as ``u_jwg``, so every instance name of the block stands below ``u_jwg.``. Clocks, resets,
modes, port budgets, limits and sign-off checks are the block's, and the locked limits
(``signoff/jwg4.limits.toml``) differ only in the planned size of 61,400 cells. It holds 13 macros: four each of
the delay line, sine table and waypoint table, and the code memory. The flow is the block's, run with
``LEVEL=jwg4``, and the settings that differ stand in ``flow/levels/jwg4.tcl``. The values seen at the ports
that differ at four sources are given in the interface specification.

Synthesis gives 61,538 logic cells, 65,065 cells and 10,469 registers, with 1,025,172 um2 of standard cells
(run record jwg4-synth).

Outline
-------

The first outline was the plan's estimate, 2,687 x 1,791 um at 1.5:1. The first routed design there (run
jwg4-pass-1) held 1,308,872 um2 of cells without fill on 2,461,551 um2 that macros, halos and keep-out leave
(53.2%). Inside that core the macros and halos block 1,613,715 um2. With that held and the keep-out at 12% of
the outline, the outline that leaves the cells 53% is solved on the floorplan's own core (insets of 10 um, 40 um
on the south, snapped to rows and sites):

.. code-block:: text

   free(W, H) = core(W, H) - keep-out in core(W, H) - 1,613,715 um2
   1,308,872 / free(W, W / 1.5) = 0.53   gives   W = 2,689.34 um, H = 1,792.89 um

Rounded up to whole microns at exactly 1.5:1, the outline is 2,691 x 1,794 um (4,827,654 um2), with a keep-out
of 761.13 um from x 1,929.87 and y 1,032.87 um. The extra 3 um of height falls inside one row pitch, so the core
keeps its 460 rows. The design routed at this outline (run jwg4-outline) holds 1,308,670 um2 of cells on
2,468,800 um2, 53.0%. The derivative's limits carry this outline as the goal ``die_area_um2`` at most
4,827,654 um2.

Columns and regions
-------------------

The three columns of the block stay, with their macro rows, but the macros and per-source logic grow by a third
while the outline grows by a quarter. With the columns as wide as their macros, the west column would be at
about 72% and the middle near 80%, and the south-east under 30%. Each column therefore has a strip of logic
east of its macros: 136 um in the west column, which places the delay lines at x 1,039.68 um, and 144 um in the
middle column, which ends at x 1,889.17 um, 40.7 um west of the keep-out. The strips hold whichever logic the
placer puts there and carry no fence.

The west column holds seven rows, from the south: waypoint table 0, sine tables 0 and 1, waypoint table 1, the
code memory, waypoint table 2, sine tables 2 and 3, and waypoint table 3. Three of its channels are 183.62 um,
and the last 198.74 um up to the north core edge. The middle column holds the four delay lines in two pairs,
each pair facing a channel of 392.59 um.

.. list-table::
   :header-rows: 1
   :widths: 16 22 44 18

   * - Region
     - Extent (um)
     - Contents
     - Placed, routed (jwg4-outline)
   * - West column
     - x 0 to 1,039.68
     - waypoint tables, sine tables and the code memory, with their capture registers, and a strip of 136 um
     - 50.0%, 53.0%
   * - Middle column
     - x 1,039.68 to 1,889.17
     - the delay lines and a strip of 144 um
     - 56.4%, 59.2%
   * - South-east
     - x 1,889.17 to 2,691, outside the keep-out
     - as in the block
     - 46.2%, 47.2%
   * - Whole block
     - 2,691 x 1,794
     -
     - 50.7%, 53.0%

The bands of the floorplan check are the block's. The south pins run from x 1,909.44 to 2,601.12 um at a pitch of
5.28 um, east of the middle column's strip. The satellite, epoch and DAC pins are where the block has them.

.. image:: jwg4/layout.png
   :alt: floorplan of the routed jwg4

The picture is drawn by ``make picture LEVEL=jwg4`` from the final DEF of ``jwg4`` (SHA-256 ``06f8ee62...``),
which run release-1.2 made and releases 1.3 and 1.4 rebuilt unchanged.

Capture registers
-----------------

Every macro output is captured by a register beside its pin. In the block the register was left to the placer,
and the routed block has its farthest capture register 1,034.5 um from its pin, which made the block's worst setup
path a delay line's read through a repeater pair. In the derivative the placement script moves each capture
register, with any buffers that timing-driven placement put in front of it, to its pin just outside the halo
before the chains are stitched, and legalization then places it. The floorplan check traces all 672 macro outputs
to their registers and fails a derivative layout with one over 100 um. On jwg4-outline the farthest is 62.1 um.

Setup before the tree
---------------------

The derivative's placement repairs setup before legalization. After placement alone the chip generator of source 2
missed by 0.569 ns: its 32-bit rate carry and chip enable fan out to about a hundred registers that sit between the
code memory's read registers in the west column and the modulator in the middle column. With the repair the
placed design of jwg4-outline has +0.991 ns before the tree (run record jwg4-place).

Derivative grid
---------------

The grid is the block's at the new outline. The taps are at x = W/8, 3W/8 and 5W/8 (336.375, 1,009.125 and
1,681.875 um) on the south edge and y = H/4 and 3H/4 (448.5 and 1,345.5 um) on the west edge. The half-pitch
TopMetal1 set starts at the middle column's east halo (x 1,745.17 um) instead of at the keep-out, so it also covers
the strip between the middle column and the keep-out, the full core height. At the block's start the first pass
dropped 1.035% on VDD there, at the virus current.

The derivative draws about 148 mA through each rail at the power-virus window, against 117 mA for the block. Its
grid is designed for 1.0% at the virus current, so that the chip's TopMetal2 keeps 0.8% of the 2% at 1.2 times that
current (design review, finding 4.1), and ``make ir-map`` holds it to that figure, while the block is held to the
specification's 1.66%.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD worst drop
     - VSS worst drop
   * - jwg4-pass-1
     - the block's, at 2,687 x 1,791 um
     - 12.42 mV (1.035%), strip beside the keep-out
     - 10.95 mV (0.912%), east edge
   * - jwg4-outline
     - half-pitch set from the middle column
     - 12.09 mV (1.008%), east edge
     - 10.65 mV (0.888%), east edge
   * - jwg4-grid (dropped)
     - and a south inset of 48 um, bars of 17.29 um
     - 10.85 mV (0.904%), delay line of source 3
     - 9.73 mV (0.811%), east edge
   * - jwg4-closure
     - and the VDD bar doubled on Metal5
     - 11.32 mV (0.943%), delay line of source 3
     - 10.61 mV (0.884%), east edge

In jwg4-outline the drop along the south edge grows from 6 mV near the tap at 5W/8 to 11.5 mV at the east end and
rises by only 0.6 mV from there up the east edge, so most of it gathers along the south bus east of the last tap,
which carries the whole south-east's current 1 mm. Wider bars took VDD under 1.0% in jwg4-grid, but the core moved
up with them, and in that layout ``rst_n`` met logic with no buffer between (the two buffers that global placement had put on
it, in place of a port buffer, were removed by the setup repair; run record jwg4-port-buffer) and the
clock-network slew limit was missed; it was dropped (run record jwg4-grid).

The derivative's VDD bar is therefore doubled in place: a Metal5 bar of the same 13.51 um lies beneath the
TopMetal1 bar from the west bus to the east end, joined to it by TopVia1 arrays every 16 um, and adds a fifth to
the bar's conductance (0.103 against 0.021 ohms a square). The bar stays outside the rows, and no signal wire runs
on Metal5 that low. The VSS bar is not doubled, since the VDD straps reach their bar through Metal5 jumpers under
it, and VSS meets 1.0% without it. In jwg4-closure the east edge fell from 12.09 to 11.19 mV, and the worst VDD
point, 11.32 mV (0.943%), is now at the delay line macro of source 3, north of the middle column.

Clock tree
----------

The tree is built as in the block, with the trunk to the nearest clear row south of the die centre: five
``sg13g2_buf_16`` at most 250 um apart, north from the pin and then west, on the trunk's double-width rule. It has
10,409 sinks, the 34 macro clock pins included. The tree builder aims at the constraints' 0.25 ns on its sinks,
and prices the nets between its own buffers, which carry the long wires, by the Metal4 and Metal5 layer values
alone (not by the clock wire values of ``set_wire_rc``). Those values, from the OpenROAD platform's correlation,
put Metal5 at 0.086 pF/mm, where the routed clock nets of jwg4-closure extract at 0.144 pF/mm at the slow corner.
In that placement a ``sg13g2_buf_16`` at x 840, y 1,128 um drove six tree buffers up to 1,032 um away, whose far
inputs the builder put at 0.225 ns and the extracted wires at 0.276 ns.

Clock wire parasitics. The derivative's tree stage therefore takes, for Metal4 and Metal5 and per corner, the
values of the routed clock nets between tree cells in the sign-off extraction of jwg4-closure's layout, per micron
of the estimate's length (run record jwg4-clock-rc; ``scripts/clock_rc.py`` on the routed DEF and slow SPEF,
``scripts/clock_estimate.tcl`` for the estimated lengths). The routes are 1.138 times the estimated length, and
the setting is the fitted wire value times that ratio; via resistance is left out of it, since a path to one load
crosses only its own vias. The fast corner's capacitance is scaled by 0.88 / 1.12, as sign-off scales the
extraction. Signal wires and the other stages keep their values.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tree builder before (ohm/um, pF/mm)
     - Routed, per routed um, slow (ohm/um, pF/mm)
     - Setting, slow (ohm/um, pF/mm)
     - Setting, fast capacitance (pF/mm)
   * - Metal4
     - 0.631, 0.166
     - 0.435, 0.140
     - 0.495, 0.160
     - 0.125
   * - Metal5
     - 0.684, 0.086
     - 0.442, 0.144
     - 0.503, 0.163
     - 0.128

With these values the tree as built meets the limit: 0.221 ns at the slow corner over every clock pin of the final
layout (0.181 ns typical, 0.153 ns fast), insertion delay 2.382 ns and skew 0.296 ns against 3.0 and 0.6 ns (run
record jwg4-clock-rc, trial C). The ECO stage's repair of clock nets on the extracted wires, which met the limit
before at 0.217 ns with larger drivers and four repeaters, is taken out of the derivative's settings. The trunk
keeps its planned buffers; no net below it needed repeater positions of its own.

Functional ECO 1
================

Functional ECO 1 adds the sticky saturation flag SAT_CLIP to STATUS bit 6 and raises the ID's revision
byte to 0x02 (interface specification, sections Global registers and Saturation flag). It is made on
both released levels, as ``jwg_eco1`` on the final database of ``jwg`` and ``jwg4_eco1`` on that of
``jwg4``. The released RTL, model, testbench and flow stay as they are, so make rebuilds the base
levels unchanged, and each ECO level starts from its base level's final database of the same build.

Change
------

The RTL change is ``eco/eco1/rtl.patch``. In the summer the saturation select of each half is ANDed
with ``valid5`` and registered as ``sat_clip_set`` beside the output register, so it rises with the
clipped sample on ``dac_tdata``. The sticky register ``sat_clip`` in ``jwg_global_regs`` is set by it
one edge later, cleared by a STATUS write of bit 6 under ``apb_pstrb[0]`` with the set winning, and read
as STATUS bit 6. Nothing crosses clocks.

Make copies ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` to ``build/<level>/src`` and applies the
ECO's patches there (RTL, model, main and internal testbench). The ECO level's design file, testbenches
and reset check read that copy. Synthesis of the copy with the base level's script and settings gives
the level's ``files.synth``, the reference of the equivalence check.

Patch
-----

Nothing is synthesized in place. The ECO script (``eco/eco1/eco.tcl``) adds 25 cells to the base
database by instance and pin commands, and finds each connection point by query from the RTL register
names of the base netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Group
     - Cells
     - Function
   * - clip detect, per half
     - two and4, two nor4, a22oi
     - bits 22 to 15 of ``rounded_i5`` or ``rounded_q5`` neither all one nor all zero
   * - clip register
     - or2, and2, scan flip-flop ``u_summer.sat_clip_set``
     - either half clipped and ``valid5``
   * - word decode
     - two nor4, nor2b, and3, and2, nor2b
     - global request with address bits 11 to 4 and 2 zero, then bit 3 one (STATUS) or zero (ID)
   * - read path
     - a21o, or2, nor2b in front of the D pins of ``rsp_rdata[6]``, ``[1]`` and ``[0]``
     - bit 6 reads the flag in STATUS, and ID reads revision 0x02 instead of 0x01
   * - flag
     - nand4, a21o, scan flip-flop ``u_global_regs.sat_clip``
     - set, or hold unless a STATUS write clears bit 6 under strobe 0

A register output is taken from whichever copy behind its repair buffers is nearest to the new cell
and still has fewer than eight loads, so no net passes the fanout limit of 8.

Placement
---------

The fill comes out and every base cell keeps its place. Each logic cell is first put at the mean of
the points it connects to, repeated until the positions settle, so the clip detect stands beside the
summer's rounded registers and the word decode beside the register bus. The two registers stand beside
SAT_GAP's register, where the flag, its clear and the read path are short and one leaf buffer a tree
serves both. Each cell then goes to the nearest row position where no cell stands, where no wire or
via of the base routing lies on Metal1 over the cell, and where none lies on Metal2 over its pins. In
the first trial the cells went to the nearest free sites, and 11 pins had no access point under the
held wires (run eco1-trial). The remaining gaps are filled again, and the decap cells stay.

Clock, reset and scan enable
----------------------------

Each register's clock, reset and scan enable pins go to the nearest leaf of the same tree that has
fewer than eight loads within 60 um. Where there is none, one leaf buffer is added beside the
registers. It is driven from the nearest parent net with room, and otherwise from the nearest leaf,
which hands over its load nearest to the registers so that it keeps eight loads. The plan drove the
buffer from the nearest leaf's parent, but the buffer trees' parents are full as well (in ``jwg`` 129
of 130 core reset nets one level above the leaves), so that would have given the parent nine loads.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Tree
     - ``jwg_eco1``
     - ``jwg4_eco1``
   * - clk
     - 57 of 381 leaves have room, the nearest 118 and 152 um away. ``clkbuf_leaf_eco1``
       (sg13g2_buf_2) is driven from ``clknet_6_43__f_clk_trunk_113475``, which had seven loads
       22.6 um away, and clocks both registers.
     - 61 of 464 leaves have room, the nearest 68 and 91 um away. ``clkbuf_leaf_eco1``
       (sg13g2_buf_2) is driven from ``clknet_6_71__f_clk_trunk_119014``, which had six loads
       31.1 um away, and clocks both registers.
   * - core reset
     - 1 of 1,035 leaves has room, 1,000 um away. ``eco1_reset_buffer`` is driven from
       ``tree2_012260`` and takes over one of its loads.
     - 1 of 1,293 leaves has room, 1,551 um away. ``eco1_reset_buffer`` is driven from
       ``tree2_015966`` and takes over one of its loads.
   * - scan enable
     - 1 of 1,052 leaves has room. ``eco1_scan_enable_buffer`` is driven from ``tree1_010216``.
     - 1 of 1,310 leaves has room. ``eco1_scan_enable_buffer`` is driven from ``tree1_012994``.

Scan
----

Each register is a scan flip-flop and goes into a different one of the shortest clk chains, between
the two neighbours with the least detour, and the pairing of registers and chains with the least total
detour is taken. In ``jwg_eco1`` they go into chains 13 and 14 (0.0 and 12.9 um of detour), which grow
from 519 to 520, so the chains hold 520 or 519. In ``jwg4_eco1`` they go into chains 14 and 12 (296.3 and
1.4 um), which grow from 648 to 649, so the chains hold 649 or 648. The detour of 296 um is a scan wire
of the shift mode, which has a period of 40 ns. The chain list is written again for the level, and the scan
shift simulation runs through every chain of the ECO netlist.

Routing
-------

An incremental route on the routed database also moves neighbouring nets and clock trunks. The ECO
script therefore removes the wires of the nets whose pins it changed (67 at both levels) and writes the
patched layout as DEF. A second session (``eco/eco1/route.tcl``) reads that DEF, turns every other
signal net into special wiring of the same shapes, and routes the changed nets with the routing stage's
layers and adjustments. ``eco/eco1/splice.py`` puts their wiring into the patched DEF after checking that
each net connects the same pins in both files. No other net's wiring changes, which the frozen check
confirms by counting 67 rerouted nets.

.. image:: eco1/patch_area.png
   :alt: area around the cells of ECO 1 in jwg_eco1

The picture shows ``jwg_eco1`` around the ECO's cells (red) and its 67 routed nets (orange), from the
clip detect beside the summer's output registers (east) to the word decode and the two new registers
beside the global registers (west). ``eco1/jwg4/patch_area.png`` shows ``jwg4_eco1``. Both are drawn by
``make eco-picture`` from the layouts of run eco1-record, which release 1.4 rebuilt unchanged.

Timing
------

The spliced layout is extracted with sign-off's engine and rules and timed in each mode at both corners
(``eco/eco1/timing.tcl``). The ECO stage (``eco/eco1/finish.tcl``) holds every path through the new cells
to the repair stage's margins, 0.05 ns of hold and 0.1 ns of setup, and the layout to the slew, load and
fanout limits. A path under a margin stops the stage, because a repair round would need a placement and
a splice of its own. No path was under one, so no repair was made. The worst new paths, in ns:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - ``jwg_eco1``
     - ``jwg4_eco1``
   * - setup, func, slow
     - +2.821 (``req_addr[3]`` to ``rsp_rdata[1]``)
     - +2.964 (the same path)
   * - hold, func and shift, fast
     - +0.067 (``sat_clip_set`` to the next flip-flop of its chain)
     - +0.075 (``sat_clip`` to the next flip-flop of its chain)
   * - setup, shift, slow
     - +34.311
     - +34.454

Frozen design and targets
-------------------------

The ``[frozen]`` table of each ECO level starts from the base level's final DEF and keeps ``ports``,
``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree``. ``except`` names what the check
prints as changed and the ECO must change: the two registers, which are new clk sinks, and the clock
leaf buffer ``clkbuf_leaf_eco1``. ``logic``, ``netlist`` and ``base_layers``
change by design, because the base layout has no spare cells and a new register needs every layer.
The ECO's own goals bound the frozen check's figures:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Figure
     - Bound
     - Reason
   * - cells_added
     - 28
     - the 25 cells of the patch and at most one leaf buffer on each of the three trees
   * - cells_removed
     - 0
     - the patch only adds cells
   * - cells_moved
     - 0
     - every base cell keeps its place
   * - nets_rerouted
     - 67
     - the nets whose pins the patch changes, which the ECO script lists (28 new and 39 of the base
       layout at both levels)

The limits are the base levels' own, since each configuration includes its base level's limits file.

Functional ECO 2
================

Functional ECO 2 makes a source that an arm reaches in the cycle before it sees an epoch start at that
epoch with its WAYPOINT_START entry. It is made on the ECO 1 levels, as ``jwg_eco2`` on the final
database of ``jwg_eco1`` and ``jwg4_eco2`` on that of ``jwg4_eco1``, and the copy of the sources carries
the patches of both ECOs. Nothing else changes at the ports, and the ID keeps ECO 1's revision 0x02.

Fault
-----

An arm that reaches the source in cycle A makes it ARMED at edge A+1, and ``arm_event`` is high in cycle
A+1. When the source sees the epoch in that cycle (``epoch_pulse``, two cycles after the pin), it runs
from edge A+2 and the modulator's ``early_valid`` reaches the waypoint sequencer in cycle A+7, which
pops the first entry there. At the levels without ECO 2 the sequencer registered ``arm_event`` once
more in ``restart_pending`` before it read the start entry, which then entered the prefetch queue one
cycle after that pop. The pop took the slot that the previous run had left, and the queue count
wrapped, so the run began with a stale entry and, where that entry had last set, stayed on it.

Change
------

The RTL change is ``eco/eco2/rtl.patch``. In ``jwg_waypoint`` the restart acts in the cycle in which
``restart`` arrives, ``restart_go = (restart | restart_pending) & ~busy``, and ``restart_pending`` is
set only when ``restart_go`` is low. The start entry is read in cycle A+1 and enters the queue in
cycle A+7, the cycle in which the consumer takes it at the earliest epoch. ``busy`` is low then,
because the source was IDLE when the arm arrived and epochs stand at least 16 cycles apart, so the
previous run has left the consumer by cycle e+9 of the epoch that stopped it. An arm during the drain
waits for ``busy`` and still enters the queue before the next epoch can need it. The chip generator is
the only other unit that prepares on ``arm_event``, and only for memory-mode code words, which a start
uses with CODE_READY set.

The main testbench gains the run ``arm_at_epoch`` (``eco/eco2/tb.patch``), listed with ``epoch`` in
the sign-off configuration. On every source it sweeps an arm across an epoch in steps of a third of a
clk period (54 to 61 a source), each after a run that ended with its last entry in force, and checks every output
sample against the single-source reference for the outcome that STATUS shows: a start at the epoch
from WAYPOINT_START, or ARMED for the next epoch. It fails unless an overlapping arm started the source
at its epoch. Without the RTL change it fails at two steps a source.

Patch
-----

The ECO script (``eco/eco2/eco.tcl``) makes the change in each source by instance and pin commands.
An or2 (``eco2_restart_any``) forms ``restart_pending | restart`` on the new net ``restart_any``, which
takes over every logic load of ``restart_pending``, so that the gates which formed ``restart_go`` now
form the new one. An and2 (``eco2_pending_next``) replaces the a21o that made the register's next
state, and gives ``restart_any`` ANDed with the a21o's other AND input, which is ``busy`` or the
complement of ``restart_go``. The script checks that structure first, follows the arm event through
buffers and pairs of inverters, and leaves on the register any repeater that feeds only scan inputs,
so the chains are unchanged. Placement and routing follow ECO 1: the new cells go to the nearest clear
sites (at most 3.8 um from their targets in ``jwg_eco2`` and 18.1 um in ``jwg4_eco2``), and only the
changed nets are routed, with every other net held, by the routing, splice and finish steps of ECO 1.

.. image:: eco2/patch_area.png
   :alt: area around the cells of ECO 2 in source 0 of jwg_eco2

The picture shows ``jwg_eco2`` around source 0's two new cells (red) beside ``restart_pending``, with the
patch's routed nets (orange). ``eco2/jwg4/patch_area.png`` shows ``jwg4_eco2``. Both are drawn by ``make
eco-picture`` from the layouts of run eco2-record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``jwg_eco2``
     - ``jwg4_eco2``
   * - cells added, removed
     - 6, 3
     - 8, 4
   * - nets rerouted
     - 15
     - 20
   * - worst setup through the patch, func, slow (``arm_event`` to ``rsp_rdata``)
     - +0.617 ns
     - +1.276 ns
   * - worst hold through the patch, fast (``restart_pending`` to itself)
     - +0.294 ns
     - +0.299 ns
   * - worst setup through the patch, shift, slow
     - +32.107 ns
     - +32.766 ns

No path through the patch came under the ECO stage's margins, so no repair was made. The
``[frozen]`` table starts from the ECO 1 level's final DEF, keeps the same aspects as ECO 1, and lists
the replaced a21o gates under ``except``. The goals bound cells added to two a source, cells removed to
one a source, cells moved to 0 and nets rerouted to the script's list.
