First synthesis and the number of sources
=========================================

Run ``synth-trial``, RTL of commit ``bcd4274``, synthesis at the slow corner (1.08 V, 125 C) with the
functional SDC and 8 threads, once for each legal ``NUM_SOURCES``. Counts are synthesized cells without
buffers and ties (logic cells), the figure that the sign-off size check also uses.

.. list-table::
   :header-rows: 1

   * - NUM_SOURCES
     - Logic cells
     - All cells
     - Registers
     - Area (um2, macros included)
   * - 3
     - 50,684
     - 53,458
     - 8,406
     - 1,795,099
   * - 4
     - 61,390
     - 64,854
     - 10,469
     - 2,275,871
   * - 5
     - 71,977
     - 76,387
     - 12,532
     - 2,762,090

The count follows about 19,950 + 10,400 per source. No legal value comes near the 31,000 cells that the
requirements estimate, and three is the nearest, so ``NUM_SOURCES`` is set to 3 and the block holds ten
macros. The design was neither padded nor cut to move the count.

Logic cells by unit at three sources:

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Registers
   * - one source channel (with its wrappers and collars)
     - 10,336 to 10,407
     - 2,058
   * - of which gain (two 16x17 multipliers)
     - 2,327 to 2,388
     - 116
   * - of which waypoint sequencer
     - 1,507 to 1,514
     - 373
   * - of which chip generator
     - 1,034 to 1,043
     - 206
   * - of which NCO
     - 795 to 805
     - 99
   * - noise unit (two FIRs of about 5,900)
     - 12,906
     - 1,307
   * - summer
     - 4,588
     - 336
   * - APB bridge, register bus, global registers
     - 1,045
     - 319
   * - code memory and wrapper
     - 423
     - 180
   * - BIST sequencer
     - 238
     - 51

The noise unit's eight 17x12 multipliers are the largest shared item. The locked limits give a planned size
of 62,000 cells, twice the requirements' estimate; at three sources the design holds 50,684, inside the size
check's bound of 1.5 times the planned figure either way.

Timing as synthesis estimates it: the clock of 8.51 ns is met with 0.25 ns to spare at three sources, the latest
path running into the gain unit's first multiplier stage. Timing that counts comes from placement.
