First routed pass
=================

Route-2 (``route_2.rst``) followed with the misses below mended or tried,
and route-3 (``route_3.rst``) ran the frozen RTL.

The tree of cts-5 (``clock_tree.rst``) was repaired, routed globally and
then in detail, filled, streamed to GDS and judged by the sign-off command
and the project's own checks. All figures below are from the RTL of
922603e with the flow of the commit that adds this record.

Repair after the tree
---------------------

With propagated clocks, setup at SS missed only where ``aggM_ready`` enables
the output clock gate of each merge, since the gate's clock comes about
140 ps before its registers' (design review, L2). Hold at FF was the larger
problem. The first repair found 30,680 endpoints, most of them scan inputs
between registers of different clock groups, added 26,033 buffers and
stopped at the default limit of 20% new buffers (RSZ-0060) with -47.7 ps
left. The groups had been padded at SS only, and the free tree (nine levels
of buffers) and a gated branch (wire and a clock gate) scale differently to
FF, which left the free tree about 60 ps late there. Padding each group
halfway between what the two corners ask brought the skew to 76.7 ps at SS
and 45.9 ps at FF, and the next repair needed 28,051 buffers for 25,266
endpoints.

::

   [INFO RSZ-0046] Found 30680 endpoints with hold violations.        (padded at SS)
   [INFO RSZ-0032] Inserted 26033 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [INFO RSZ-0046] Found 25266 endpoints with hold violations.        (padded for both corners)
   [INFO RSZ-0032] Inserted 28051 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The ingress inputs keep about -42 ps of hold at FF: the port registers sit
in the free tree, which is 14 to 17 ps after the mean, and the repair left
these paths alone. Hold repair at global route made no progress on 4,763
endpoints in ten minutes and was taken out of that stage.

Global and detailed routing
---------------------------

Global routing found no overflow, with 21% of the tracks used (34% on M2,
40% on M3). Detailed routing of 150,000 instances took 45 GB at 10 threads,
and its first pass alone took 25 minutes and left 37,062 violations. To
leave time for the sign-off within the session, the router was bounded with
``ROUTE_PASSES=1 ANTENNA_ROUNDS=0``, which ran the first pass and one
optimization pass (60 minutes in all, 47 GB at the peak, so swap was added
to the machine for the run). The database is routed but not clean.

::

   [INFO DRT-0199]   Number of violations = 37062.     (first pass)
   [INFO DRT-0199]   Number of violations = 4799.      (after the first optimization pass)
   Metal Spacing       92     96      0    819      0     48      0     39      0      0
   Short                0    140      2    156      0     13      0      1      0      0
   Total number of vias = 1439637.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
   * - router violations
     - 4,799
   * - wire length
     - 914,550 um after the first pass
   * - DRC markers (deck, judged rules)
     - 67
   * - LVS shorts
     - 150
   * - setup WNS, ``func25`` at SS (sign-off)
     - -83.1 ps on 7 endpoints
   * - hold WNS, ``func25`` at FF (sign-off)
     - -40.9 ps on 3,551 endpoints
   * - instances with fill
     - 148,482 standard cells and 180,501 fill cells

What stays open
---------------

- Detailed routing to convergence, with the default of 30 passes and
  antenna repair. Most of the time goes to the 28,000 hold buffers, which a
  stitch by clock group would largely remove, since chain neighbours would
  then share their clock path.
- Hold at the ingress inputs, and the ready path of L2.
- The insertion delay (L3) and the rate-switch hazard of L1.
