Runs
====

One row per run that decided something. Slack is at the slow corner in the functional mode, in ns. Area is
standard-cell area in um2 without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - synth-trial
     - bcd4274
     - synthesis (3, 4, 5 sources)
     - +0.25 (estimate, 3 sources)
     - n/a
     - n/a
     - n/a
     - n/a
     - 835,422 (3 sources)
     - synth-trial.rst
   * - place-trial
     - e485015
     - placement (2,430 x 1,620 um)
     - +0.913
     - 0
     - not timed
     - n/a
     - n/a
     - 997,931
     - place-trial.rst
   * - route-trial
     - c88d3fb
     - detailed route, GDS
     - +0.956
     - 0
     - +0.045 (nominal RC)
     - 0 hard
     - 0 router markers
     - 1,038,013
     - route-trial.rst
