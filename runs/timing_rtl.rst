Timing fixes in the RTL
=======================

The first placement missed setup at SS in ``func25`` by 180 ps on 6,048
endpoints (``first_placement.rst``). Every worst group traced back to the
RTL, so the fixes went there, unit by unit, and each was confirmed by the
testbench (11 runs pass) and by a placement of the whole design.

.. list-table::
   :header-rows: 1

   * - Group
     - Fix
   * - core reset to every unit
     - the synchronizer keeps its two stages, and each unit has two distribution stages of its own (asynchronous clear), so every reset net is local; data registers lost resets they did not need
   * - ingress CRC
     - the data and preset parts are computed one stage after the port flop, and the loop holds only the state matrix
   * - offset to stamp
     - a local copy of the offset, and the add with its rollover spread over three stages (the stamp is needed only at commit)
   * - time counter loop
     - a rollover is registered, and the seconds one up and one down are kept in 16-bit segments with registered flags; increments and step are copied beside the counter
   * - counters and bridge
     - events and ``frame_sent`` registered at both ends, write strobes and data registered before their fanout, a three-stage read multiplexer
   * - queue to merge
     - a registered queue head, and the heads registered again at the merge's inputs (selection from the heads three cycles earlier)
   * - merge aligner and FIFO
     - the aligner's word is registered once before the 16 FIFO entries, and the line take is decided from flops only
   * - ``aggM_ready``
     - ready drives only the output clock gate's enable and one flop, with the next word and pointer prepared ahead

::

   first placement (synth-2)       worst slack max -180.09   tns max -479065.59
   after the fixes (place-3)       worst slack max 0.44      tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - placed WNS, SS, ``func25`` (ps)
     - -180.1
     - +0.4
   * - placed TNS (ps)
     - -479,066
     - 0
   * - failing endpoints
     - 6,048
     - 0
   * - latency of a 64-byte frame (cycles)
     - 13
     - 16
   * - cells after synthesis
     - 107,884 (depth 8)
     - 109,675 (depth 4)

The slack is computed with ideal clocks and placement parasitics, and the
flow's ``repair_timing`` brings every path to about zero and no further, so
no margin is left for the clock tree and routing. Two paths sit within
1 ps: the aligner's word (the new CRC bit fans out to 16 byte lanes) and the
time counter's load sum. The ABC script of the flow does not aim at the
period and lets area recovery stretch paths, which a tighter setup margin
in repair or a delay target for ABC should address before the clock tree.
Not run on this placement: hold, the clock tree, ``func10`` and ``shift``
timing beyond the early check, and anything after placement. Global
placement is not fenced, and the register file and time counter landed in
the west band rather than the central band that the plan names
(``runs/layout.png``).
