Tarsier-TSI design review
=========================

The plan was reviewed against the customer's requirements before design
work, by readers who had no part in it and who worked concrete cases through
it. The specification was reviewed the same way once it was written, and a
second set of cases came from reading the plan against the requirements.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Test names are runs of the
top-level testbench (``+test=NAME``); flow and sign-off runs are named as in
``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 50% ref25 already has 426.667 ps phases, under the 427 ps limit, and the OR cell's unequal rise and fall delays shift them further.
     - high
     - The limit is read in a zero-delay simulation of the final netlist at 1 ps resolution with ref25 drawn at 427/427 ps and ref10 at 800/800 ps, at the switch output and at a register clock pin; an SDF run reports the duty-cycle distortion beside it.
     - rate-switch netlist simulation (``make rate-switch``)
   * - R2
     - Going to 25G, an enable that is only held off after its synchronizer can rise mid-way through the last 10G pulse and leave a 153 ps low phase.
     - high
     - The other branch's first synchronizer stage enters each branch's request ahead of its own two-flop synchronizer, and a branch's enable is high while both of its own stages are high, so each enable changes on its own clock and rises one period of its own reference after the other branch's last edge (row F3).
     - ``rate_switch``; rate-switch netlist simulation over many phase offsets
   * - R3
     - A core reset alone in a 10G deployment returned the rate select to 25G and moved the MAC's clock under traffic.
     - high
     - The static input ``rate_strap`` gives the reset value, and during a core reset the switch requests the strap's branch through its normal sequence.
     - ``time10`` (core reset alone with ``rate_strap`` 1)
   * - R4
     - A read that meets a write is retried, pushes the trailer word of frame A into the cycle of frame B's first line, and B's line is lost; two line writes can also come in consecutive cycles.
     - high
     - Each frame buffer queues up to four read commands and performs them in order in cycles without a write; lines return in order with a valid bit into a per-port holding buffer, and the aligner takes them in frame order with bubbles.
     - ``collisions``; ``workload``
   * - R5
     - Credits counted per read let ten egress words arrive for eight credits with ready low.
     - medium
     - Credits are counted in egress words, one a read and one more at the frame's last read.
     - ``backpressure``
   * - R6
     - A step of -100 ns at 40 ns wrapped the 30-bit field and the range select jumped 1.07 s forward.
     - medium
     - A third candidate, the sum plus 10^9 with seconds less one; steps of 10^9 ns or more are refused with ERROR.
     - ``time``
   * - R7
     - At 10G a 1PPS capture lags its edge by 1.6 to 3.2 ns through the synchronizer.
     - medium
     - The synchronizer's mean latency is subtracted from a capture and added to a load, leaving at most half a core period.
     - ``time`` (1PPS at random phases at both rates)
   * - R8
     - A 1PPS or load edge inside a rate-switch gap is seen 2.3 to 3.9 ns late, which no constant corrects.
     - medium
     - Such a capture is marked invalid and such a load is ignored, reported and left armed.
     - ``rate_switch``
   * - R9
     - The gap correction leaves up to half a new period each switch, and errors add over repeated switches.
     - medium
     - The correction is 2.5 increments of the new rate, the mean gap, and the error is stated per switch (0.8 ns into 10G, 0.43 ns into 25G).
     - ``rate_switch``, figure ``switch_time_error_ps``
   * - R10
     - The switch flops and the reset synchronizers run on the references or need an asynchronous clear, so not every flop can be a scan flop.
     - medium
     - They are listed as non-scan in the specification (Test) and left out of the chains and their balance.
     - floorplan check; scan shift simulation and chain balance (``make scan-shift``)
   * - R11
     - The first band widths left 1.1 um of a 174 um core for the SRAM halos.
     - medium
     - The band widths are derived from the core width after the SRAM row of 115 um with its channels and halos.
     - floorplan check in CI; first placement
   * - R12
     - The port budgets omitted 21 ps of clock OCV and 34 ps of setup.
     - medium
     - Budgets restated (252, 218 and 431 ps), with port registers balanced to within 10 ps of the mean latency.
     - sign-off timing and clocks checks
   * - R13
     - The descriptor entry was 200 cells in one place and 270 in another, which gives depths of 6 or 9.
     - medium
     - One figure, about 200 cells an entry; the depth is set from the first synthesis.
     - first-synthesis run record

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Taking one or two extra credits by length loses one credit on every frame with L mod 16 from 1 to 4 (L = 65: 7 credits taken, 6 words leave), and the merge hangs after about 16 such frames.
     - high
     - Exactly one extra credit at the last read for every length, and an assertion in the merge that all credits are back when it is idle.
     - ``backpressure`` (every L mod 16, 40 frames a port)
   * - C2
     - With reads to port 0 delayed by its writes and port 1's lines arriving at once, more lines than a two-line holding buffer can take arrive while the aligner waits, and the corrupted frame gets a good FCS.
     - high
     - Holding credits: four a port, taken by each read and returned when the aligner takes the line, so no command queue or holding buffer can overflow.
     - ``collisions`` (byte compare of every frame)
   * - C3
     - ``hresetn`` alone during an access cleared the address and data while the core side sampled them, and a stale acknowledge could complete the next access.
     - high
     - The bridge's address and data flops have no reset, the slave starts no request until the old acknowledge is low, the core takes only a rising request after its own reset, and both resets have a stated minimum length.
     - ``resets`` (``hresetn`` in each cycle of a transfer)
   * - C4
     - A 1PPS capture read in several words can mix two captures (99 s and 4 ns), and a load value can be half written at its strobe.
     - medium
     - Reading ``PPS_STATUS`` or ``TIME_SEC_LO`` copies the whole value into a shadow, and a load is armed only by its last word, ``LOAD_NS``.
     - ``time`` (1PPS edge between the reads of one capture)
   * - C5
     - The moment at which the next frame is chosen was open, so a frame chosen early could go ahead of a later-committed frame with an earlier stamp.
     - medium
     - The choice is taken at the current frame's last read, from the heads as they stood three cycles earlier; the interface manual gives the bound that the testbench checks.
     - ``all_ports`` and ``collisions`` (order rule checked on every frame)

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With 7 of 8 entries committed, frame A is accepted at its ``sop`` and frame B's ``sop`` comes before A commits, so B is also accepted and needs a ninth entry at its commit.
     - high
     - An entry is reserved at an accepted frame's ``sop`` and released at once if the frame is dropped later.
     - ``drops`` (full queue with frames back to back)
   * - S2
     - A two-stage synchronizer on the release of ``hresetn`` kept the slave in reset, with ``hreadyout`` high, while the master's first address phase was sampled, so the first write was lost.
     - high
     - ``hresetn`` is released synchronously to ``hclk``, as AMBA requires, and is a timed synchronous reset of the slave.
     - ``resets`` (access in the first cycle after ``hresetn``)
   * - S3
     - A core reset in the middle of a switch to 10G turned the select back while the 10G first stage held its request, both enables were high together, and a 40 ps low phase followed.
     - medium
     - A branch's request waits for the other branch's first stage to be low, and a branch's clock gate opens only while both of its own stages are high, so a branch whose select turns back before its second stage follows passes no pulse (row F3).
     - ``rate_switch`` and ``time10`` (core resets across switches); rate-switch netlist simulation (``make rate-switch``)
   * - S4
     - A step of +999,999,999 ns at 999,999,999 ns leaves no candidate of the three in range.
     - medium
     - Steps are limited to 999,999,000 ns in magnitude, which leaves room for 2.5 increments of at most 256 ns.
     - ``time`` (largest accepted step and the first refused one)
   * - S5
     - After a negative step, a port's later frame has an earlier stamp than its own older frame, which must still go first, so the order rule contradicted commit order.
     - medium
     - The rule is stated for the oldest unsent frame of each port, and a port's frames keep commit order.
     - ``all_ports`` and ``collisions`` (order rule checked on every frame)
   * - S6
     - Two synchronizer stages and one distribution stage put the first counted cycle after the third edge, against the fourth in the interface manual.
     - medium
     - Two distribution stages, stated in the specification (Resets).
     - every run (stamps are checked exactly)
   * - S7
     - ``aggM_valid`` stayed high for up to two core cycles after ``core_rst_n`` fell, and a frame cut so had no ``eop``.
     - medium
     - All four reset stages have an asynchronous clear, so every register resets at the first edge; the one word that can still move and the cut frame are specified.
     - ``resets``
   * - S8
     - An access acknowledged just before a core reset, and one just after its end, had outcomes that depend on the phase of ``hclk``.
     - medium
     - Both windows are stated in ``hclk`` edges, with the outcome free inside them.
     - ``resets``
   * - S9
     - A ``STEP`` or ``OFFSET`` write reaches the core 14 to 19 core cycles before its AHB completion, so its effect on stamps had no defined window.
     - medium
     - Old value before the write's address phase, new value from 8 core cycles after completion, either in between.
     - ``time``
   * - S10
     - Whether a frame meeting a full buffer or queue just after ``aggM_ready`` rises is stored depends on internal cycles that the ports do not show.
     - medium
     - The state is exact once no read has been issued for 32 cycles, and free within 32 cycles of a change of ready.
     - ``drops``
   * - S11
     - Outcomes were missing for a ``LOAD_NS`` write meeting a load edge, a W1C meeting its event, a selection meeting a ``sop`` check, and a ``UNIT`` write with frames in flight.
     - medium
     - A row for each in the interface manual (Requests that meet).
     - ``time``; ``ahb``
   * - S12
     - A frame dropped for a full queue and then cut by a ``sop`` could be counted twice.
     - low
     - A frame is counted once, for its first reason.
     - ``drops``
   * - S13
     - ``RATE_STATUS`` had no reset value.
     - low
     - Bit 0 follows ``rate_strap`` and bit 1 is 0.
     - ``resets``; four-state simulation (``make four-state``)
   * - S14
     - In shift mode a chain from the small ``hclk`` tree into the core tree sees about 270 ps of skew with no lockup latch.
     - low
     - A lockup latch at every crossing between the two trees, in either direction.
     - scan shift simulation (``make scan-shift``); the stitching puts one latch at the single crossing of each chain
   * - S15
     - The SRAM crossing was said to use M5 and above, but M5 and M7 run north-south in ASAP7.
     - low
     - East-west buses over the SRAMs use M6, whose capacity is derived in the specification (Floorplan); signal layers M2 to M7 lie within the required M1 to M7.
     - floorplan check; global route

Layout findings
---------------

Cases found by the own checks and sign-off on the first routed database,
with the fix that the next pass makes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A core reset in the middle of a switch to 10G, with SDF delays at SS: the 10G second stage (``rate_10g``) reaches the 25G request gate through nine fanout buffers, 1,114 ps after its ref10 edge against 562 ps for the first stage, so for about 490 ps the request sees both 10G stages low and one 25G pulse starts 61 ps after the last 10G pulse.
     - high
     - mended in the RTL (row F3): each request gate reads one flop of the other branch, its first stage, so no two stages of the other branch meet at the gate, and ``rate_10g`` with its fanout tree is no input of it. The flow's join of the gate's inputs to the stages' own nets (global route and func10's repair, up to 30c1dbf) is gone with the cause.
     - ``make switch-delay``; rate-switch SDF runs at SS and FF
   * - L2
     - ``aggM_ready`` enables the output clock gate, whose clock arrives about 140 ps before its registers, so the gating check misses by 66 and 113 ps at SS.
     - medium
     - open. The output flops on their own enables were tried in run route-2 and made it worse: the ready path then reaches 160 D inputs through an OR, three buffer levels and the merged select logic, and the free-tree output registers came 61 ps ahead of the mean, so setup fell to -139 ps on the output data flops. That RTL is reverted. The gate split into ten, one per slice of at most 21 flops, ran to global route (trial grt-l2) and was worse again, -164 ps: each gate's clock came 35 ps later, but the enable reached ten gates spread over the output flops and arrived 105 ps later. Route-3, with the single gate, misses by 72 ps at SS (the gate's clock pin 168 ps ahead of the mean) and passes at TT and FF. The third attempt changes the architecture: the output stage of the specification (reviewed in rows O1 to O7) takes ready into 17 advance flops alone and sends the word from next or skid through one select, with no clock gate on the port side.
     - sign-off slack in ``func25``
   * - L3
     - Three quarters of the registers sit behind 233 clock gates that the tree reaches through its own levels, so the mean core latency is about 540 ps against 420.
     - medium
     - open. Cloning every gate into one gate a cluster of 20 registers (trial cts-clone) left the median group latency at 493 ps, since the builder's binary tree above the gates costs about 30 ps a level over seven levels after the test mux, and it took 4,573 padding buffers. The tree needs fewer, stronger levels to the gates before cloning can pay.
     - ``scripts/clock_tree_figures.tcl``
   * - L4
     - In route-3 ``hresetn`` was bounded like an asynchronous input, by one ``hclk`` period (4.0 ns) with ``-ignore_clock_latency`` and its hold check cut, although the RTL uses it without a synchronizer as the synchronous reset of the AHB slave and of the bridge's ``hclk`` half (40 endpoints). With the AHB system's 2.0 ns outside, the bound let the release arrive up to 6 ns after its ``hclk`` edge, and with no hold check a release near an edge could reach some of the 40 flops one edge before the rest, so an access in the first cycle after ``hresetn`` (S2) could be lost. Route-3's slowest path used about 110 ps of the bound, and its hold is not known.
     - medium
     - ``hresetn`` is one of the AHB inputs in ``func25`` and ``func10``, with 2.0 ns maximum and 0.0 ns minimum input delay on ``hclk``, so setup and hold are both checked. In ``shift`` it keeps the one-scan-period bound, since the flops that it reaches take SI there.
     - sign-off setup and hold slack from ``hresetn``, and the port constrained in ``func25`` and ``func10``, in the next full run
   * - L5
     - The ASAP7 scan flop checks SI hold against CLK without a condition, so ``scan_en``'s case analysis leaves the chains timed in every mode. Route-3's chains ran in strips of the core across clock groups, so about 29,500 neighbour pairs carried the skew between two groups into an SI check, and 32,597 of route-3's 41,608 hold buffers drove SI pins.
     - medium
     - each chain runs through one clock group in placement order (a gate's registers, or a tile of a free tree) and joins groups 417 times in all. On route-3's placement the SI endpoints within 10 ps of hold after the tree fell from 18,758 to 1,972 and the func25 hold repair from 27,815 buffers to 16,988 (trial grt-5). The functional hold repair that remains comes from the skew between groups (L3).
     - trial grt-5 (``runs/closure.rst``), route-4
   * - L6
     - Route-3's detailed routing peaked at 47.8 GB at 10 threads and fitted only with swap, which a fresh 47 GB machine without swap does not have.
     - medium
     - open. Fewer hold buffers (L5) shrank the netlist by about 23,000 cells at global route, but route-4's router still peaked at 47.8 GB at 10 threads (48.9 GB resident, 0.9 GB of swap). Trials on route-4's global-route database showed that the peak follows the router's batches of work and not its threads (15.3 GB at 6 threads against 16.6 GB at 10 after a tenth of the first pass), and that jemalloc returns memory between batches but leaves a peak of 41.1 GB (``runs/closure.rst``, router memory). Fewer threads cannot help, so routing now takes 14. The peak needs a smaller routing problem per batch, which the router does not expose. Every long run records its peak. Route-6, with 2,159 fewer cells and 192 hold buffers after the tree instead of 10,751, peaked at 47,817 MB at 14 threads again (48.9 GB resident, up to 4.1 GB of swap).
     - route-4's and route-6's peaks (``runs/route_4.rst``, ``runs/route_6.rst``), trials mem-arena and mem-jemalloc
   * - L7
     - Route-4 missed hold after routing by up to 40.6 ps at SS on paths from input ports into their first registers and by up to 13 ps on SI pins fed from behind another clock gate. The repairs after the tree see placement parasitics and used the constraints' 10 ps alone. The input paths' reference pin (the register nearest the mean arrival) and capture leaf both move once the clock wires are routed.
     - medium
     - The tree repair in func25 puts minimum delays on those paths alone (``set_min_delay 40`` from the input ports to the 343 ends whose worst setup path starts at a port and that have 100 ps of setup slack, ``set_min_delay 20`` to the 311 SI pins across clock gates), and the func10 and shift repairs keep the SI margin and leave the ready nets into the advance flops alone. Earlier forms were stopped in route-5 (``runs/route_5.rst``, repair after the tree). The repair cannot add delay on the ready paths into the advance flops, whose setup and hold windows leave no room at both corners. With the port registers near the mean (L10) route-6's global route read +2.0 ps of hold on the worst of them, and sign-off -16.8 ps at FF on 29, since they take no margin; that class stays open with route-6's figure.
     - route-5's and route-6's sign-off hold slack
   * - L8
     - The hold cuts on the rate select into the first stages of the 25G and 10G synchronizers lay within one clock, with a reason but no proof or assertion.
     - low
     - Both cuts removed. The paths hold by 320.9 ps at FF and 567.1 ps at SS in ``func25`` (298.4 and 536.6 ps in ``func10``) on route-4's final database with sign-off's SPEF, because the core register launches about 450 ps after the first stage's edge. The max-delay bounds stay.
     - sign-off hold slack in ``func25`` and ``func10``
   * - L9
     - func10's hold repair fixed the rate status (``u_clock_switch.u_sync10.q``, clocked on ref10 ahead of the switch, about 280 ps before the core registers at FF) into the time counter, a path within ref10 in that mode, and put about 300 ps of buffers into the adder logic that the counter's loop shares with it. func25, where that path is a crossing with its hold cut, then missed setup on the loop by 309.9 ps after the tree and by 94.1 ps after global route's repair (route-5). Route-4's func10 repair had added 10 buffers, since the rate status then reached the counter through a deeper fanout tree.
     - high
     - mended in the flow (func10's hold repair, a98f99a). The path is real: a switch to 25G ends on a last 10G edge that clocks the counter as the status falls, so its hold is met, not cut. The repair session keeps the logic behind the status's own buffer tree from the repair, so that the delay goes on the status's nets ahead of it, where func25 has its 1,706.7 ps crossing bound to spare. That alone left -80.8 ps (2 buffers, trial l9-cone): the switch's own 25G request gate hung at the far end of the status's 10-buffer chain, 829 ps from the register against the 853.3 ps bound to the 25G synchronizer, so no delay could go on the chain. Joining the gate to the register first (as L1 then did) let 395 buffers meet func10's hold at 10 ps (trial l9-join). Since row F3 the 25G request gate reads the 10G first stage, which the status's buffer tree does not carry, so no join is needed. Global route then read +0.32 ps of setup in func25 (route-5: -94.1 ps) with the gate on the status's first buffers (trial l9-trunk). A guard that kept shift's repair off the D pins (0265551) was taken for the cause first; it was not, and it left the bridge's request into its synchronizer at -210.5 ps of hold in shift at SS in route-5's sign-off, so it is taken out again (814ba5c); shift's repair then met 10 ps with 526 buffers in trial l9-trunk. Route-6's sign-off passes setup on the counter and hold on the rate status in ``func10``.
     - trials l9-cone, l9-trunk, l9-join (``runs/closure.rst``); route-6's sign-off slack
   * - L10
     - Route-5's port registers came up to +73.7 ps from the core mean at SS (sign-off's port skew 72.3 ps against 42.7 ps, 70 of 870 registers), at merge 0's output stage in the core's north-east corner. The builder had hung those leaves, through a wire repeater, from a tap 120 um west of them, and the free tree, whose port registers sit at its far leaves, was padded by the mean of all its registers. The late port registers also set the advance flops' hold window against the core mean.
     - high
     - mended in the flow (clock tree stage): each free leaf moves to the nearest tap of its parent's level (70 of 1,027 on route-5's placement), and the free tree is padded by its port registers' mean and no longer sets the target. A port skew measured as sign-off words it, at placement parasitics, read 72.5 ps on route-5's tree (sign-off: 72.3 ps), 47.8 ps with the nearest taps (trial tree-taps) and 34.7 ps with both (trial tree-ports). Stronger leaf buffers and taps for the late leaves, and taps of their own fed from the level above, made them later and are not in the flow (trials tree-strong, tree-rehang). Route-6's sign-off read 36.0 ps of port skew, and its own figures +35.3 ps for the port registers.
     - trials tree-taps, tree-ports (``runs/closure.rst``); route-6's sign-off clocks check
   * - L11
     - The port budgets count from the register nearest the core's mean clock arrival, which the constraints choose when they are read. Every flow session read them before its parasitics, so the flow counted from another register than sign-off: on route-6's routed database one 15.4 ps later at FF and 26.4 ps later at SS. The repairs then saw -1.2 ps of hold at the ready ports where sign-off read -16.8 ps, and +23.7 ps of output setup where it read -1.5 ps.
     - high
     - mended in the flow (06bdc00): the repair after the tree, the mode sessions, global route and the ECO read the constraints again once their parasitics are in, which then gives the figures of a session that read the SPEF first (trial port-reference).
     - trial port-reference (``runs/closure.rst``); route-7b's sign-off slack (``runs/route_7.rst``)
   * - L12
     - The routed-database repair could not stand on the way to final: the buffer ECO's detailed route passes over the whole design again, and on route-6's database its router held 45.8 GB at 20% of the first pass.
     - medium
     - mended in the flow (06bdc00, edb457f): the ECO on the way to final swaps threshold-voltage flavours only (L, R and SL share footprint and pins), so no wire changes and nothing is routed again; a swap is kept only where its path's end gains and no pin of the cell goes further under the other side's margin. Its parasitics come from a session that extracts and saves no database, since extraction reorders the wires: route-7's ECO had saved such a database, and its GDS failed 28,347 V1 enclosures and 5 more DRC rules and lost 34 wire ends. The buffer ECO stays as ``make eco-buffers``. On route-6's database the swaps left 3 hold ends of sign-off's (-7.6 ps at FF), from 29 (trial eco-swap).
     - trials eco-route, eco-swap (``runs/closure.rst``); route-7's and route-7b's sign-off (``runs/route_7.rst``)
   * - L13
     - Route-6's clock-pin slew reached 74.2 ps at TT (limit 60 ps) on 5 pins of one gated leaf: the builder had put two sibling leaves of ``gen_port[1].u_buffer.u_return`` at one corner of the same spread of registers, each driving 5 of them over 43 by 38 um.
     - medium
     - mended in the flow (clock tree stage, 06bdc00): sibling gated leaves take their pooled registers again, cut along the pool's longer side in their own counts where that shrinks the largest leaf, and each gated leaf buffer moves to the middle of its registers' box (trial leaf-split).
     - trial leaf-split (``runs/closure.rst``); route-7b's sign-off clocks check (``runs/route_7.rst``)

Review of the output stage
--------------------------

The Output stage section of the specification was rewritten after route-3
(row L2) and reviewed before the RTL by a reader who had no part in it. The
reader modelled the stage as written inside the unchanged merge RTL and ran
the ready patterns below against a ready-high reference, with the RTL's
assertions live. The rows give the text's faults and the fix now in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Read literally, a word that next loads straight from the aligner stays in the FIFO as well, so it is offered twice (241 moves for 240 words with ready high, 11 duplicates with bursts 40 cycles apart). Left out of the FIFO instead, its credit never returns and the merge stops after 16 such words.
     - high
     - Every word is written into the FIFO, and a word that next loads from the aligner is written and popped in the same cycle. Each load of a valid word into next pops one entry.
     - ready patterns of the top-level testbench, ``credits_back`` and ``no_overflow`` assertions
   * - O2
     - With next loading only while the advance flop is set, a word that reaches the FIFO during a stall after the stalled ``eop`` word is not in next at the release, so the port shows a bubble while 11 words wait (5 such bubbles in 72 random-ready runs).
     - medium
     - next also loads whenever it holds no valid word. An assertion checks that the FIFO is empty while the advance flop is set and next holds no word.
     - the assertion, and the stall and ``eop`` patterns of the testbench
   * - O3
     - The text gave no reset values. With only the valid bits reset, the data was non-zero with ``aggM_valid`` low in the first cycle after a reset during a stall.
     - medium
     - Reset clears both valid bits and both word registers, sets the advance flop, equalizes the FIFO pointers and leaves no credit return pending.
     - reset patterns of the testbench, four-state simulation
   * - O4
     - Credits counted on port moves instead of pops leave two credits in the stage when a frame stalls on its fourth word, and ``credits_back`` fires at the next idle.
     - medium
     - Credits return on pops only (``returned`` is the pop, registered). Words in next and skid hold no credit.
     - ``credits_back`` assertion, idle-credit check of the testbench
   * - O5
     - The port budget still named the output flops' load enable, and the text did not say how the 135 selects are driven. ASAP7 has no 2:1 multiplexer cell, so about 270 select pins hang on the advance flop, and Yosys merges flops with equal inputs.
     - medium
     - The budget rows name the new paths. The advance flop is 17 copies of about 16 loads, kept apart in synthesis, in the port registers' clock group beside the ``aggM_ready`` pin. ``aggM_ready`` passes one buffer and one AO21 to their D pins only, and ``frame_sent`` comes from flops.
     - sign-off setup in ``func25`` on the ``aggM_ready`` and ``aggM_data`` paths
   * - O6
     - The credit loop was not counted for the extra cycle of the stage.
     - low
     - Counted from the RTL: 11 cycles from a pop to the FIFO write, one more for each of up to two write collisions, against 16 credits. After a 40-cycle stall the FIFO holds exactly 16 words and the stage 2.
     - ``no_overflow`` assertion, stall pattern of the testbench
   * - O7
     - The skid register was described as loading from the port, which reads as a tap on the output net, and its name collided with the holding buffers.
     - low
     - skid loads next while the advance flop is set and keeps its word otherwise, which is the same function.
     - ready patterns of the testbench

Faults at the ports and in the clock switch
-------------------------------------------

Three faults found at the block's ports and in its clock switch after
release 1.0. Each has a test that fails on the RTL before the fix (30c1dbf)
and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A ``PPS_STATUS`` read in the core cycle in which a new capture completes returned bit 0 clear while the read copied the new capture into the 1PPS shadow, and the next read returned bit 0 set and copied it again (4 of 33 pin-edge points a quarter core period apart). A ``TIME_STATUS`` read in the cycle after a load showed the load neither armed nor done (5 of 33 points).
     - medium
     - Bit 0 of ``PPS_STATUS`` includes the capture of the same cycle and the read clears it, so a read reports the capture that it copies. Bit 1 of ``TIME_STATUS`` includes the load of the same cycle.
     - ``time`` (1PPS edges and load edges swept over one status read)
   * - F2
     - A frame dropped for a full buffer at its 50th line kept its descriptor entry until two cycles after its ``eop`` word, so a 64-byte frame whose ``sop`` came in the next cycle found the queue full and was dropped (``DROP_QUEUE`` counted it, ``FRAMES`` did not).
     - high
     - The entry is released with the frame's lines at the line that finds no free line, and a ``sop`` that cuts such a frame takes a new entry. The interface manual (Ingress ports) gives the cycle from which a dropped frame's entry and lines are free for each kind of drop.
     - ``drops`` (buffer, length and cut drops, the next ``sop`` one and two cycles after the deciding word)
   * - F3
     - Each request gate of the clock switch read both synchronizer stages of the other branch, which change in opposite directions on one edge when a core reset turns the select back. With the 25G gate's ``enable10`` input 800 ps late (inside the 853.3 ps bound) 121 of 1,968 simulated switches gave a core clock phase under 427 ps, the shortest 2 ps. A first fix, an idle flag registered in each branch, fell one edge after the other branch's first stage rose and gave 192 of 2,560 runs under 427 ps with no delay at all.
     - high
     - Each request gate reads the select and the other branch's first stage alone, one flop, and a branch's clock gate opens only while both of its own stages are high, so a branch whose select turns back before its second stage follows passes no pulse. The enables are cells of their own, and each first stage reaches the other branch's first stage within 300 ps, which bounds the time error of a switch (specification, Clocks). The gap and the counter's correction are unchanged.
     - ``make switch-delay`` and ``make switch-delay-bad`` (the switch alone, each request-gate input delayed by 400, 700 and 800 ps, core resets at seven points of a switch in both directions); ``rate_switch`` (eight pairs of switches over the reference phase, each switch's stamp error); rate-switch netlist simulations

Review of the clock switch fix
------------------------------

The fix of row F3 changes the switch's handshake, so the Clocks section of
the specification was reviewed against the requirements by a reader who
had no part in it, with a simulation of unmodified copies of the switch RTL
beside a copy with adjustable wire delays and first stages that resolve
late. No case gave a phase under 427 ps or both gated clocks high together.
The rows give the faults that the review showed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The correction assumes that the new request rises as the old branch's last edge comes. It rises a delay d later (clock-to-Q, the request gate and the wire, or a late select), so a switch leaves the counter behind by up to half a new period plus d. With d at the 853.3 ps crossing bound a switch each way reached -2.87 ns against the 2 ns allowed.
     - medium
     - The constraints bound each first stage's path into the other branch's first stage at 300 ps, so a switch each way stays within 1.83 ns. The specification states the error as 0.8 ns plus d going to 10G and 0.43 ns plus d going to 25G, and the longer gaps that a core reset can leave (up to 8.0 ns), which the 64 ns reset still covers.
     - sign-off max-delay slack on the switch's crossings and the routed figures in the run record; ``rate_switch`` (each switch's stamp error over eight reference phases each way)
   * - V2
     - The first stage's settle time before the gate's latch closes is bounded only by the clock-gating check on the path through the enable cell, and in ``func25`` the rate select into the 25G first stage is a max delay that ignores latency, so its arrival could sit at a fixed phase on the ref25 edge.
     - low
     - open. On route-9's final database, timed as a same-clock path with its clock latencies, the select reaches the 25G first stage with 116.3 ps of setup slack at SS and 326.6 ps of hold slack at FF, so it does not sit on the edge there; no constraint holds it so.
     - route-9's figures (``runs/route_9.rst``)
