First placement
===============

The flow placed the full design (synth-2, depth 8) on the derived floorplan
(``make place``): core 199.152 by 278.640 um, starting utilization 52.0%,
aspect 1.399, 16 chains of 1,685 or 1,686 flops. The floorplan check passed.

::

   cells 17623.8 um2, SRAMs 11235.8 um2, core 199.152 x 278.640 um, utilization 52.0%
   chains: 1685 1685 1685 1685 1685 1686 1685 1685 1685 1685 1686 1685 1685 1685 1685 1686
   check_floorplan: every target met
   worst slack max -180.09
   tns max -479065.59

Setup at SS in ``func25`` with ideal clocks was 180 ps short on 6,048
endpoints. The failing paths were grouped by start and end unit
(``build/int/paths.tcl``), and the worst groups were all RTL structure, not
placement:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
     - Cause
   * - core reset synchronizer to the ingress CRC
     - 256
     - -180
     - one reset net with 27,000 loads, 250 to 370 ps of buffers, then 16 XOR levels of CRC
   * - offset registers to the stamp
     - 63
     - -176
     - offset crosses the die into a 48-bit add with rollover in one stage
   * - time counter loop
     - 169
     - -175
     - 48-bit seconds increment inside the one-cycle loop
   * - merge holding buffers and aligner
     - 178
     - -169
     - CRC and byte multiplexers, then a 17-load net at 294 ps slew into the FIFO
   * - aggregation ready to the FIFO read pointer
     - 22
     - -165
     - the pointer increment and word select hang on ``aggM_ready``
   * - ingress events and bridge to the counters
     - 300
     - -162
     - event pulses cross the die into 32-bit increments

The fixes went into the RTL (the runs after this one), because the
requirement's budgets leave no room to carry this depth into the clock tree.
Global placement ran routability-driven only, since its timing-driven mode
had not finished a round after 17 minutes.
