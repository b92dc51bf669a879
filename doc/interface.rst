===================================
Dazhou-JWG interface specification
===================================

The block takes the satellite composite as a 32-bit stream in the sample clock, adds the jammer
sources and hands the sum to the DAC as a second stream. Software configures it over APB4 on its own
clock, and an epoch pulse shared by every chip of the test system starts and stops the sources
together.

The block ``jwg`` is built with three sources. The level ``jwg4`` has the same ports and holds the
same design with ``NUM_SOURCES`` = 4 (instance ``u_jwg``). Where a value depends on the number of
sources, it is given for both. The levels ``jwg_eco1`` and ``jwg4_eco1`` are ``jwg`` and ``jwg4`` with
functional ECO 1, which adds the saturation flag SAT_CLIP (STATUS bit 6) and raises the ID's revision
byte to 0x02. The levels ``jwg_eco2`` and ``jwg4_eco2`` add functional ECO 2 to them and read the same
ID. Everything else is the same at all six levels, except as follows. At the levels without ECO 2, a
source that an arm reaches in the cycle before it sees the epoch (section Units and the epoch) starts
at that epoch with a stale waypoint entry, left by its previous run, in place of E(0). The software
sequence, which arms at least 64 cycles ahead, never meets that case.

Cycle n is the interval after rising clk edge n. A value on a pin in cycle n is sampled at edge n+1.
A transfer completes at the apb_pclk edge at which ``apb_psel``, ``apb_penable`` and ``apb_pready``
are all sampled high.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 16 10 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (func)
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - driven by ``sg13g2_buf_8``
     - south
     - sample clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - 8.5 ns to the synchronizers
     - south
     - core reset, active low
   * - ``sat_tvalid``
     - in
     - 1
     - clk
     - input 3.8 ns
     - west
     - satellite sample valid
   * - ``sat_tdata``
     - in
     - 32
     - clk
     - input 3.8 ns
     - west
     - I in [15:0], Q in [31:16], signed
   * - ``epoch``
     - in
     - 1
     - clk
     - input 3.4 ns
     - west
     - epoch pulse, one cycle high
   * - ``dac_tvalid``
     - out
     - 1
     - clk
     - output 4.3 ns, 20 fF
     - east
     - output sample valid
   * - ``dac_tdata``
     - out
     - 32
     - clk
     - output 4.3 ns, 20 fF
     - east
     - I in [15:0], Q in [31:16], signed
   * - ``apb_pclk``
     - in
     - 1
     -
     - driven by ``sg13g2_buf_8``
     - south
     - APB clock, 50 MHz, asynchronous to clk
   * - ``apb_presetn``
     - in
     - 1
     - asynchronous
     - 8.5 ns to the synchronizers
     - south
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 16
     - apb_pclk
     - input 8 ns
     - south
     - byte address, bits [1:0] ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_pclk
     - input 8 ns
     - south
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - apb_pclk
     - input 8 ns
     - south
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - apb_pclk
     - input 8 ns
     - south
     - byte strobes of a write
   * - ``apb_pprot``
     - in
     - 3
     - apb_pclk
     - input 8 ns
     - south
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - apb_pclk
     - output 8 ns
     - south
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb_pclk
     - output 8 ns
     - south
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb_pclk
     - output 8 ns
     - south
     - transfer refused, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - south
     - 0 in function
   * - ``scan_en``
     - in
     - 1
     - clk, apb_pclk
     -
     - south
     - scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 17
     - clk, apb_pclk
     -
     - south
     - chain inputs, 0 to 15 in clk, 16 in apb_pclk
   * - ``scan_out``
     - out
     - 17
     - clk, apb_pclk
     -
     - south
     - chain outputs, tied low in the RTL

Budgets count from the mean clock arrival at the block's registers, because the chip balances this
block's clock tree against the satellite generator's. In shift mode every port has
8 ns each way. Ports without a budget of their own in the table are held to the sign-off limits'
default of 4.0 ns. Inputs other than the clocks are driven by ``sg13g2_buf_4``, and outputs other
than the DAC stream load 10 fF. The DAC pins leave the east edge between y = 100 and 800 um.

Streams
=======

Satellite in and DAC out
------------------------

Both streams are AXI4-Stream without ready. The satellite sample on the pins in cycle m is accepted
when ``rst_n`` was high in cycle m−3, whether ``sat_tvalid`` is high or not. An accepted cycle k with
``sat_tvalid`` low counts as zero and sets STATUS.SAT_GAP at edge k+3. A STATUS read or clear is
before or after that edge by the rule given for SAT_CLIP in subsection Saturation flag.

A sample accepted in pin cycle k leaves on ``dac_tdata`` in cycle k+6 with ``dac_tvalid`` high,
unless ``rst_n`` was low in any of cycles k−2 to k+3, in which case a core reset has cleared it from
the pipeline. ``dac_tdata`` is zero in every cycle in which ``dac_tvalid`` is low. Otherwise it
carries the scaled and saturated sum of the satellite sample and the sources' samples that meet it,
as given in the specification, section Number formats.

Saturation flag
---------------

This subsection holds for the ECO 1 levels. A half of an output sample is saturated when
``(sum * scale + 4096) >>> 13`` of the specification, section Number formats, lies outside −32768 to
32767, so that ``dac_tdata`` carries 0x7FFF or 0x8000 in its place. A half that is exactly 0x7FFF or
0x8000 after rounding is not saturated.

A sample that leaves on ``dac_tdata`` in cycle n with ``dac_tvalid`` high and its I or Q half
saturated sets SAT_CLIP at edge n+1. The sum that meets the satellite sample accepted in pin cycle k
therefore sets it at edge k+7 when it saturates. A STATUS read is after the set when its setup phase
is sampled after edge n+1, and before it when it completes before edge n+1. A read after the set
returns SAT_CLIP as 1 and a read before it returns the earlier value. A read that overlaps edge n+1
may return either.

SAT_CLIP stays set until software clears it or a core reset clears it. A core reset clears it from
cycle a+2, with ``rst_n`` first sampled low at edge a (section Resets, subsection Core reset).

Epoch and alignment
-------------------

Each cycle in which ``epoch`` is high is an epoch. For an epoch on the pin in cycle e:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Cycle
   * - ARMED units become RUNNING, held stops take effect
     - edge e+3
   * - source sample y(t) is added to the satellite sample of pin cycle
     - e+t+14
   * - y(0) appears on ``dac_tdata``
     - e+20
   * - the pending scale becomes active, from the satellite sample of pin cycle
     - e+14
   * - a source stopped by this epoch adds zero, from the satellite sample of pin cycle
     - e+14

A source started at e and stopped by the epoch at e2 therefore contributes y(t) for t < e2 − e. A
source that selects noise uses, for its sample t, noise sample u = e + t − e_n of the noise unit's
run in force at pin cycle e + t, started at pin cycle e_n, and zero while no run is in force. A run
started at e_n and stopped by the epoch at e_s is in force from pin cycle e_n to e_s − 1. The
satellite path and the sources thus line up in every chip that saw the same epoch.

APB
===

The slave follows APB4 with wait states. ``apb_pready`` stays low until the core has answered, so a
transfer takes a number of apb_pclk cycles that depends on the clock phases. Only the order and the
outcome of transfers are specified, and their length only at the end of an APB reset (section
Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Response
     - Meaning
   * - OKAY
     - ``apb_pslverr`` low. A write has taken effect, a read returns the addressed data.
   * - PSLVERR
     - ``apb_pslverr`` high. The transfer had no effect, and ``apb_prdata`` is zero. The one
       exception is a write cut short by a core reset (section Resets).

``apb_prdata`` is zero in every cycle except the completing cycle of a read with OKAY. Writes honour
``apb_pstrb`` byte by byte in registers and in tables. Reads ignore it, and ``apb_pprot`` is ignored. A
refusal applies to a write whatever its strobes, including a write with every strobe low. The command
bits of a CTRL register count only under ``apb_pstrb[0]``, so a CTRL write with that strobe low carries
no command. An address that no register or table occupies, and every address of a source k >=
``NUM_SOURCES``, completes with PSLVERR. A write to a read-only register completes with PSLVERR, and a
read of a write-only register (CTRL, NOISE_CTRL and every source CTRL) returns zero with OKAY. Unused
bits of a register read as zero.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Addresses
     - Contents
   * - 0x0000 to 0x002F
     - global registers
   * - 0x0800 to 0x0FFF
     - code memory, word w at 0x0800 + 4w
   * - 0x1000 * (k+1) + 0x000 to 0x03F
     - registers of source k
   * - 0x1000 * (k+1) + 0x400 to 0x7FF
     - sine table of source k, word a at 0x400 + 4a
   * - 0x1000 * (k+1) + 0x800 to 0xFFF
     - waypoint table of source k, entry i at 0x800 + 8i (low word) and 0x804 + 8i (high word)

At three sources the sources occupy 0x1000, 0x2000 and 0x3000, and every address from 0x4000 up
completes with PSLVERR. At four sources source 3 occupies 0x4000, and the unmapped range starts at
0x5000. Every address from 0x0030 to 0x07FF completes with PSLVERR as well, and so do the addresses
0x040 to 0x3FF inside a source window.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 9 17 12 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4A57_0301, 0x4A57_0401 at four sources, 0x4A57_0302 and 0x4A57_0402 with ECO 1
     - [11:8] ``NUM_SOURCES``, [7:0] revision (0x01, 0x02 with ECO 1), the rest fixed
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] BIST_START, write 1 to start
   * - 0x008
     - STATUS
     - RO, [0] and [6] W1C
     - 0
     - see below
   * - 0x00C
     - BIST_FAIL
     - RO
     - 0
     - bit i set when macro i failed, numbered as below
   * - 0x010
     - SCALE
     - RW
     - 0x100
     - [11:0] pending scale, UQ4.8
   * - 0x014
     - NOISE_CTRL
     - WO
     - 0
     - [0] arm, [1] stop
   * - 0x018
     - NOISE_SEED_A
     - RW, cfg
     - 0
     - [31:0] seed of stream A
   * - 0x01C
     - NOISE_SEED_B
     - RW, cfg
     - 0
     - [31:0] seed of stream B
   * - 0x020
     - NOISE_COEF_A01
     - RW, cfg
     - 0
     - [11:0] h0, [27:16] h1 of stream A
   * - 0x024
     - NOISE_COEF_A23
     - RW, cfg
     - 0
     - [11:0] h2, [27:16] h3 of stream A
   * - 0x028
     - NOISE_COEF_B01
     - RW, cfg
     - 0
     - [11:0] h0, [27:16] h1 of stream B
   * - 0x02C
     - NOISE_COEF_B23
     - RW, cfg
     - 0
     - [11:0] h2, [27:16] h3 of stream B

Macro i of BIST_FAIL is the sine table of source k for i = 3k, its waypoint table for 3k+1 and its
delay line for 3k+2. The code memory is macro 3 * ``NUM_SOURCES``.

.. list-table:: BIST_FAIL bits
   :header-rows: 1
   :widths: 30 35 35

   * - Macro
     - Three sources
     - Four sources
   * - sine table of source 0, 1, 2, 3
     - 0, 3, 6
     - 0, 3, 6, 9
   * - waypoint table of source 0, 1, 2, 3
     - 1, 4, 7
     - 1, 4, 7, 10
   * - delay line of source 0, 1, 2, 3
     - 2, 5, 8
     - 2, 5, 8, 11
   * - code memory
     - 9
     - 12
   * - read as zero
     - 31:10
     - 31:13

A write to STATUS completes with OKAY. It clears SAT_GAP when bit 0 is written 1 under
``apb_pstrb[0]``, and with ECO 1 it clears SAT_CLIP when bit 6 is written 1 under ``apb_pstrb[0]``.
The two flags are cleared independently, and every other bit is left alone. A CTRL write with bit 0 clear has no effect and
completes with OKAY. SCALE reads return the pending value.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 15 25 60

   * - Bit
     - Name
     - Set while
   * - 0
     - SAT_GAP
     - sticky, an accepted satellite cycle had ``sat_tvalid`` low
   * - 1
     - BIST_RUNNING
     - BIST runs
   * - 2
     - BIST_DONE
     - BIST has completed, cleared by the next start and by a core reset
   * - 3
     - BIST_FAIL
     - any bit of BIST_FAIL is set
   * - 4
     - NOISE_ARMED
     - the noise unit is armed
   * - 5
     - NOISE_RUNNING
     - the noise unit runs
   * - 6
     - SAT_CLIP
     - with ECO 1: sticky, a valid output sample had its I or Q half saturated (subsection Saturation
       flag), cleared by a core reset. Reads 0 in ``jwg`` and ``jwg4``.
   * - 8+k
     - ARMED
     - source k is armed (bits 8 to 10 at three sources, 8 to 11 at four)
   * - 16+k
     - RUNNING
     - source k runs (bits 16 to 18 at three sources, 16 to 19 at four)

Source registers
----------------

Source k sits at base 0x1000 * (k+1). Every register resets to 0, and cfg registers read back as
written.

.. list-table::
   :header-rows: 1
   :widths: 9 17 10 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - WO
     - [0] arm, [1] stop
   * - 0x004
     - STATUS
     - RO
     - [0] ARMED, [1] RUNNING, [2] DRAINING, [3] CODE_READY
   * - 0x008
     - MODE
     - cfg
     - [1:0] chip source (0 none, 1 Gold, 2 memory code, 3 random), [2] noise select, [5:4] memory
       code, [8] chirp enable
   * - 0x00C
     - FREQ_START
     - cfg
     - [31:0] start frequency, signed
   * - 0x010
     - PHASE_START
     - cfg
     - [31:0] start phase
   * - 0x014
     - CHIRP_RATE
     - cfg
     - [31:0] frequency step a sample, signed
   * - 0x018
     - FREQ_STOP
     - cfg
     - [31:0] chirp stop frequency, signed
   * - 0x01C
     - CHIP_RATE
     - cfg
     - [31:0] chip-rate word, limited to 0x1649D0AD in use
   * - 0x020
     - CHIP_PHASE
     - cfg
     - [31:0] start of the chip-rate accumulator
   * - 0x024
     - CODE_START
     - cfg
     - [11:0] start chip of the memory code
   * - 0x028
     - GOLD_INIT
     - cfg
     - [9:0] G1 start, [25:16] G2 start
   * - 0x02C
     - LFSR_SEED
     - cfg
     - [31:0] random chip seed
   * - 0x030
     - PULSE_PERIOD
     - cfg
     - [31:0] gate period in samples
   * - 0x034
     - PULSE_WIDTH
     - cfg
     - [31:0] gate width in samples
   * - 0x038
     - PULSE_START
     - cfg
     - [31:0] gate counter start
   * - 0x03C
     - WAYPOINT_START
     - cfg
     - [7:0] first waypoint entry

DRAINING is set while a stopped source empties its pipeline, from edge e+3 to edge e+16 for a stop
that takes effect at an epoch on the pin in cycle e. CODE_READY reads 1 only while the source is
ARMED or RUNNING in memory mode and holds both of its code words. It reads 0 in IDLE and in the other
chip modes. An armed source in memory mode sets it at most 32 clk cycles after its arm completes.

Tables
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Table
     - Word format
   * - sine
     - [15:0] cosine, [31:16] sine of 2π(a+0.5)/1024, signed, limited to ±32767
   * - waypoint
     - low word: [15:0] gain, [24:16] delay, [25] last, [26] loop, [31:27] reserved. High word:
       [31:0] dwell
   * - code memory
     - code c in words 128c to 128c+127, chip j in bit j mod 32 of word 128c + j/32

Units and the epoch
===================

Each source and the noise unit is IDLE, ARMED or RUNNING, and a stopped source drains in IDLE.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Request
     - IDLE
     - ARMED
     - RUNNING
   * - arm
     - to ARMED, OKAY
     - PSLVERR
     - PSLVERR
   * - stop
     - OKAY, no effect
     - to IDLE at once, OKAY
     - stop held until the next epoch, OKAY
   * - arm and stop together
     - as stop
     - as stop
     - as stop
   * - epoch
     - no effect
     - to RUNNING, start values loaded
     - to IDLE if a stop is held, else no effect
   * - cfg register write
     - OKAY
     - PSLVERR
     - PSLVERR

Arm is also refused with PSLVERR while BIST runs. A CTRL write with neither bit set has no effect and
completes with OKAY. A second stop while one is held changes nothing. Register reads are allowed in
every state.

A CTRL or NOISE_CTRL write is judged on the unit's state in the clk cycle in which it reaches the
unit, before an epoch seen in that same cycle acts. When the write and the epoch meet in one cycle,
the outcome is therefore as follows:

* A stop to an ARMED unit returns it to IDLE, and the epoch does not start it.
* An arm to an IDLE unit leaves it ARMED, and the next epoch starts it.
* A stop to a RUNNING unit is held and takes effect at the following epoch.

The cycle in which a transfer reaches the unit cannot be seen at the pins, so at the ports these
cases remain those of section Requests that meet in which the order is free.

BIST_START is accepted only while no source and no noise unit is ARMED or RUNNING, no source is
DRAINING and BIST is not running. Otherwise it is refused with PSLVERR. A draining source thus counts
as running for BIST_START, although it is IDLE for every other rule.

BIST
====

BIST tests every macro with March C-, first on a solid background through port A and then through
port B, then on a checkerboard through port A and then through port B. The single-port macros are
tested in the port A passes. A run takes about 20,510 clk cycles from the accepted BIST_START until
BIST_DONE is set, and BIST_RUNNING is set for that time. The table contents are undefined afterwards
and must be loaded again.

Table access
============

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Table
     - IDLE or ARMED
     - RUNNING
     - While BIST runs
   * - sine of source k
     - read OKAY, write OKAY in IDLE and PSLVERR in ARMED
     - read and write PSLVERR
     - PSLVERR
   * - waypoint of source k
     - read OKAY, write OKAY in IDLE and PSLVERR in ARMED
     - write PSLVERR, read as below
     - PSLVERR
   * - code memory
     - read OKAY, write PSLVERR to a code in use and OKAY otherwise
     - read OKAY, write PSLVERR to a code in use and OKAY otherwise
     - PSLVERR

The state in the columns is that of the source that owns the table. A sine read that reaches an
ARMED source in the cycle in which the source sees the epoch completes with PSLVERR, as in RUNNING.
The code memory belongs to no source, and a code is in use while a source in memory mode with that
code (MODE[5:4]) is ARMED or RUNNING.

A waypoint read while its source runs waits for a clk cycle in which the sequencer does not read the
table. If there is none within 16 cycles it completes with PSLVERR. While every entry the source can
reach has an effective dwell of 2 or more, or once an entry with last set and loop clear, or the
WAYPOINT_START entry with loop set, is in force, a read completes with OKAY. A read whose setup phase
is sampled less than four clk cycles after the edge at which the epoch that starts the source is
sampled can also complete with OKAY, whatever the dwells. Any other read completes with PSLVERR while
the source can reach two or more entries, each with an effective dwell of 1 and none with last set
and loop clear. In between either outcome is allowed.

Requests that meet
==================

The outcome of every request that can meet another on one address or resource is given here. Where
a case says the order is free, the testbench must accept each of the outcomes listed and nothing
else. In every case the DAC stream is unchanged by the timing of APB transfers.

A transfer is before an epoch when it completes before the clk edge at which the epoch is sampled,
and after it when its setup phase is sampled after that edge. A transfer that overlaps the edge may
fall on either side.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - APB and the sine table reader
     - The reader runs only while the source is RUNNING, and every access then completes with
       PSLVERR, so they never meet.
   * - APB and the waypoint sequencer
     - Writes are refused while ARMED or RUNNING. A read takes a cycle the sequencer leaves free,
       never moving a sample, or completes with PSLVERR as above.
   * - APB and the code memory reader
     - Every access, accepted or refused, pauses the round robin for one cycle and takes no
       source's slot. The chips are unchanged. A write to a code in use is refused.
   * - Delay line ports
     - APB has no access. Port A writes and port B reads different words in every cycle, and BIST
       takes the ports only while no source is ARMED or RUNNING.
   * - A unit draining after a stop, and APB
     - The unit is IDLE for every access rule except BIST_START, and no register write or table
       access changes a drained sample.
   * - cfg or table write and the epoch that stops the unit
     - A write before the epoch is refused with PSLVERR. A write after it takes effect. Otherwise
       the order is free. The same holds for a write to a memory code that the stopped source used.
   * - Arm and an epoch
     - An arm before the epoch starts the unit at it. An arm after the epoch leaves the unit ARMED
       for the next one. Otherwise the order is free. In memory mode the chips are specified only
       for a start with CODE_READY set, which the software sequence below ensures.
   * - Stop and an epoch, source RUNNING
     - A stop before the epoch is held and takes effect at it. A stop after it takes effect at the
       following epoch. Otherwise the order is free.
   * - Stop and an epoch, source ARMED
     - A stop before the epoch returns the source to IDLE, and it does not start. A stop after it
       is held and stops the source at the following epoch. Otherwise the order is free.
   * - Epoch while RUNNING without a held stop
     - Ignored. The samples continue unchanged.
   * - SCALE write and an epoch
     - The pending value is written at once and becomes active at the first epoch that follows the
       write. For a write that overlaps the epoch that is this epoch or the next.
   * - Two SCALE writes between epochs
     - The later one is applied.
   * - Two epochs close together
     - Epochs must stand at least 16 cycles apart on the pin. When the second follows the first by
       13 cycles or fewer, the design never applies the scale taken at the first, while the
       reference model does, so the outcome of such a pair is not specified.
   * - SAT_GAP clear and a new gap
     - A gap in the same cycle as the clear leaves SAT_GAP set.
   * - SAT_CLIP clear and a new clip (ECO 1)
     - A clip in the same cycle as the clear leaves SAT_CLIP set. A clear that completes before the
       set edge of the last clip leaves SAT_CLIP set, and one whose setup phase is sampled after
       that edge leaves it clear. Otherwise the order is free.
   * - BIST_START and an arm
     - The bridge passes one transfer at a time, so the earlier one is accepted and the later one
       refused with PSLVERR.
   * - BIST_START while a source drains
     - Refused with PSLVERR. The drained samples reach the output, and BIST can be started once
       DRAINING reads 0.
   * - Epoch while BIST runs
     - No unit starts. The pending scale becomes active. The output carries the satellite alone.

Resets
======

The effects of the resets and their minimum lengths are derived in the specification, section
Resets. At the ports they are as follows.

Core reset
----------

Let ``rst_n`` be first sampled low at edge a. Every clk-domain register is cleared from cycle a+2,
so ``dac_tvalid`` and ``dac_tdata`` are zero from cycle a+2 and the satellite samples of pin cycles
a−4 onwards are lost. All configuration returns to its reset value, both scale registers to 0x100,
the units to IDLE and BIST stops. Table contents are kept, including those being accessed at the
time, except after a BIST that the reset interrupted. ``rst_n`` must stay low for at least 16 clk
cycles.

Let ``rst_n`` be first sampled high at edge r. The first accepted satellite sample is the one on the
pins in cycle r+2, which is sampled at the fourth edge at which ``rst_n`` is high, and it leaves on
``dac_tdata`` in cycle r+8. Epochs sampled before edge r+3 are ignored.

While the bridge's view of the core reset is set, every APB transfer completes with PSLVERR and zero
read data, including one in flight when the reset began. A transfer whose acknowledge arrived first
completes with OKAY and its correct data. A read the core did not answer never completes with zero
data and OKAY.

A write in flight when a core reset begins can still complete in the core, in the last cycles before
the reset takes hold, while APB reports PSLVERR. A table write that ends this way may therefore have
written its word, and the word is either written in full or not at all. A register written this way
is cleared by the reset, so the registers show no effect. The view sets within three apb_pclk
periods after ``rst_n`` falls and clears within three periods after it rises, and a transfer whose
setup phase starts four or more periods after ``rst_n`` rises is served normally.

APB reset
---------

``apb_presetn`` must stay low for at least 16 apb_pclk cycles. It acts as soon as it falls, with no
clock edge, and while the APB side is in reset ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
are zero. The core keeps running with its configuration, and the DAC stream is unchanged. A request
that reached the core before the reset is carried out there in full and its response is dropped, and
a transfer that had not reached it has no effect.

Let ``apb_presetn`` be first sampled high at apb_pclk edge p. The APB side is in reset up to and
including edge p+1, and out of reset from edge p+2, the first edge at which it samples ``apb_psel``.
A transfer whose setup phase is sampled at edge s is taken at edge t = max(s, p+2). Every transfer
whose setup phase falls before edge p+2 is therefore taken at edge p+2, from one in the first cycle
after the release to one begun while ``apb_presetn`` was low and held since. ``apb_pready`` is low at
every edge from p to the one before the transfer completes, and the transfer completes with its own
response:

* While the bridge's view of the core reset is set (section Core reset), the transfer completes at
  edge t+1 with PSLVERR and zero read data. With ``rst_n`` held low, a transfer whose setup phase is
  sampled at or before edge p+2 completes at edge p+3, whatever the phase of clk: no clock crossing
  is involved.
* With the core running, the transfer passes through the clk domain like any other. At the clock
  frequencies of section Ports, a transfer to a register, or to an address in the window of no
  source, completes at edge t+6, or at edge t+7 when one of the bridge's synchronizers resolves late.
  The length depends on the phase of clk against apb_pclk only through that one edge. A transfer
  whose setup phase falls before edge p+2 thus has ``apb_pready`` low at edges p to p+7 and completes
  at edge p+8 or p+9. A table transfer completes at edge t+6 or later, as its table access allows
  (section APB). At any clk frequency no transfer completes before edge t+4.

These edges hold in the functional mode, ``test_mode`` low, which is the only mode in which transfers
are specified. With ``test_mode`` high the synchronizer is bypassed for scan test, and the APB side
leaves reset as ``apb_presetn`` rises, from edge p.

Both resets
-----------

The resets can be asserted together or in any order. The APB side shows its own reset while
``apb_presetn`` is low, and otherwise answers as for a core reset. An APB reset that ends while
``rst_n`` is low ends as in the first case of section APB reset. After both have ended the first
transfer is served as after the later of the two.

Software sequence
=================

Every chip of the test system is given the same writes, the same tables and the same epoch. A unit
is started as follows:

#. Write stop to its CTRL (NOISE_CTRL for the noise unit). A running unit stops at the next epoch.
   Poll STATUS until the unit's ARMED and RUNNING bits, and a source's DRAINING bit, read 0.
#. Write its cfg registers.
#. Load its sine and waypoint tables, and load the memory code it uses while no other armed or
   running source uses that code.
#. Write arm so that the transfer completes at least 64 clk cycles before the edge at which the
   epoch is sampled.
#. In memory mode, read STATUS and check that CODE_READY is 1 before the epoch.

SCALE is written before the epoch at which the new scale is to apply. A noise unit that feeds a
source must be started by the same or an earlier epoch, or the source receives zero until the noise
unit starts.
