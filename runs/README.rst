Runs
====

Each row is one run of the project flow on the full design. Slack is setup
at SS in ``func25`` with ideal clocks and placement parasitics; hold,
overflow and DRC need the clock tree and routing, which no run has reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - first complete RTL, depth 8
     - synthesis
     -
     -
     -
     -
     -
     - 16,536
     - ``first_synthesis.rst``
   * - place-1
     - synth-1
     - placement
     - -366
     -
     - not run
     - not run
     - not run
     -
     - ``first_placement.rst``
   * - place-2
     - 9e15905, depth 8
     - placement
     - -180.1
     - -479,066
     - not run
     - not run
     - not run
     - 29,813 with SRAMs
     - ``first_placement.rst``
   * - place-3
     - 922603e, depth 4
     - placement
     - +0.4
     - 0
     - not run
     - not run
     - not run
     - 31,024 with SRAMs
     - ``timing_rtl.rst``
