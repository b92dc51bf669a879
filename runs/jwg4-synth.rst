Synthesis of the four-source derivative
=======================================

Run ``jwg4-synth``, commit ``7192b74``: ``make synth LEVEL=jwg4``, the frozen RTL with the wrapper ``jwg4``
that sets ``NUM_SOURCES`` to 4, at the slow corner (1.08 V, 125 C) with the functional SDC and 8 threads. It took
9 s. Logic cells leave out buffers, tie cells and macros, the count that the sign-off size check uses.

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-trial at four sources
     - jwg4-synth
   * - Logic cells
     - 61,390
     - 61,538
   * - All cells
     - 64,854
     - 65,065
   * - Registers
     - 10,469
     - 10,469
   * - Area with the 13 macros (um2)
     - 2,275,871
     - 2,278,168
   * - Standard-cell area (um2)
     - 1,022,875
     - 1,025,172

The 148 logic cells more than the trial come from the synthesis settings that were added after it: every register
kept under its own name and polarity, and the wire estimate from the technology LEF. The count is 0.2% above the
planned size of 61,400 in the limits. Each source channel holds 10,399 logic cells and 2,058 registers. Of the
shared units the summer grows most, from 4,581 to 4,814 logic cells, because its carry-save reduction takes one
more source. The code memory's reader and the register bus grow by 17 and 19 cells for the fourth source's slot
and window.

Synthesis estimated, with wires, clock tree and port buffers, that the clock is met with 0.29 ns to spare. Its
latest path runs inside the gain unit of source 3, from a pipeline register of a multiplier to its low product
register. The slack by ideal clocks and fan-out wires alone, before any repair, is -1.294 ns (-1.171 ns at three
sources).
