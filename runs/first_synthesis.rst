First synthesis and the descriptor depth
========================================

The whole RTL was synthesized by the project flow (``make synth``: ORFS with
``CORNER = WC``, LVT, RVT and SLVT, no adder map, ``-noabc`` and the ABC
speed script at 853 ps) with ``DESC_DEPTH`` at its planned value of 8.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Cell area (um2)
   * - synth-1
     - first complete RTL, depth 8
     - 117,927
     - 16,536 (27,772 with SRAMs)
   * - synth-2
     - merge outputs zeroed while not valid, depth 8
     - 107,884
     - 17,624 after scan replacement

A generic Yosys count by unit (``build/int/stat.ys``, not the flow's mapping)
showed where the cells are: the two merges about 41,000 (each holds a
16-word egress FIFO of 134 bits and four 4-line holding buffers, 4,200 flops
before any logic), the eight descriptor queues 20,000 at depth 8, the eight
ingress ports 15,300, the register file 10,900 (42 counters of 32 bits and
the read multiplexer), the time counter 3,800 and the frame buffers 3,100.
The plan's estimate of 6,000 cells for a merge did not count the storage
that its own FIFO and holding buffers need.

The sizing rule sets ``DESC_DEPTH`` to the value in 4 to 12 that comes
nearest 52,000 cells. Every step of the depth moves the eight queues by about
2,500 cells, so no depth in range comes near, and the nearest is 4. The
testbench's drop runs were checked at depth 4 (all 11 runs pass, figures
unchanged). The block is therefore about twice the requirement's 52,000
cells, within the specification's ceiling of 104,000 planned cells and the
1.5 times margin that the size check allows. This is listed as an open item
in the README.
