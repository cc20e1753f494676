Clock tree
==========

The tree was built in six runs on the placed database of place-3 (after the
chain fix below, on its re-stitched copy), each judged at placement parasitics
in ``func25`` at SS. The mean is the mean latency of the core registers from
``ref25_clk`` (midpoint of early and late, as the port budgets count it).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Mean (ps)
     - What limited it
   * - cts-1
     - stock tree from the test mux, ``-balance_levels``
     - 631.7
     - switch placed at (50, 175) um, 230 um from the reference pins, with RVT gates and
       repair buffers on the reference wire (316 ps to the test mux output); the builder delayed the
       switch's own synchronizers by 570 ps to match the core, which broke setup (-618 ps) and hold
       (-683 ps) into the switch's clock gate
   * - cts-2
     - switch and test mux at the core centre, LVT gates at higher drive, the builder's buffers on the
       reference nets removed
     - 515.1
     - 86 ps from ``ref25_clk`` unbuffered over 142 um, and the builder's delay buffers on every free
       branch
   * - cts-3
     - buffer at each reference pin placed before the tree
     - 600.8
     - the builder took the pin buffers out again and put 11 delay buffers ahead of the free tree
   * - cts-4
     - pin buffers after the tree, the builder's 95 delay buffers removed, each register group padded to
       the latest group
     - 540.5 (latest group)
     - one group behind a clock gate 75 ps later than the rest set the target for all
   * - cts-5
     - larger clusters for the clock gates' tree (16 gates, 100 um), groups later than the median by
       60 ps left late and named, two padding rounds
     - 529.2
     - the gated groups themselves (see below); padded at SS alone, the free tree came about 60 ps
       late at FF, and hold repair stopped at its buffer limit (``route.rst``)
   * - cts-6
     - each group padded halfway between what the slow and the fast corner ask
     - 524.7
     - the same gated groups; this is the tree of route-1

The builder's latency balancing delays every branch to its slowest gated one,
and it did that ahead of the clock gates' own tree too. Its delay buffers are
taken out in the clock tree stage, and each group of registers (the free tree
and each of the 233 groups behind a clock gate) is padded with BUFx2 at its
entry up to the latest ordinary group, 968 buffers in cts-6.

Where the latency goes in cts-6, for a register behind a clock gate:

.. list-table::
   :header-rows: 1

   * - Segment
     - Latency at SS (ps)
   * - pin buffer and 142 um to the switch
     - about 60
   * - clock gate, OR and test mux of the switch
     - about 105
   * - tree of the clock gates
     - about 150
   * - clock gate and its own tree
     - 140 to 170

About three quarters of the 29,505 core registers sit behind clock gates, so
their path sets the mean. Reaching 420 ps needs the clock gates much nearer
the root (fewer, larger gates, or gates cloned into a shallower tree), which
is an RTL and tree change for the next pass. The insertion target stays open.

Figures by ``scripts/clock_tree_figures.tcl`` (latency of the active edge,
late), first on the tree database with placement parasitics, then on the
routed database of route-1 with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Corner
     - Mean (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
   * - cts-5
     - ``func25``
     - SS
     - 543.6
     - 88.0
     - 27.9
   * - cts-5
     - ``func25``
     - FF
     - 339.9
     - 57.9
     - 24.8
   * - cts-6
     - ``func25``
     - SS
     - 539.0
     - 76.7
     - 14.4
   * - cts-6
     - ``func25``
     - FF
     - 337.3
     - 45.9
     - 17.3
   * - route-1
     - ``func25``
     - SS
     - 498.4
     - 94.2
     - 26.5
   * - route-1
     - ``func10``
     - SS
     - 499.8
     - 94.2
     - 26.5
   * - route-1
     - ``func25``
     - FF
     - 311.7
     - 58.6
     - 24.3

With extracted parasitics the mean is about 40 ps lower than the placement
estimate and the skew 17 ps higher; the difference was not analysed further
in this pass. Skew, insertion and the port registers stay open.

The two references reach the core registers within 1.6 ps of each other,
since their pins are neighbours and both run straight north to the switch.

Scan chains and the synchronizers
---------------------------------

A trial of the crossings check on the placed database found chain 3 ending
on ``u_ahb_slave.u_core_in_reset.first_stage``, whose D comes from
``core_rst_n`` through the test-mode bypass of a reset synchronizer. The
stitch only looked through repeaters. It now follows logic up to six cells
deep and treats ``core_rst_n``, ``pps_in`` and ``time_load_in`` and any
register of another tree as foreign, and the chains were stitched again.
