Tarsier-TSI specification
=========================

Tarsier-TSI is the timestamp and trailer insertion unit of a trading
visibility broker. It takes eight 32-bit ingress streams from the MAC
cluster, stamps each frame at its first word, checks its FCS and stores it
whole in a 4 KB SRAM of its port. Two merges each send the frames of four
ports in stamp order on a 128-bit aggregation port, with a 16-byte trailer
and a new FCS. A time counter, an AHB-Lite register block and a glitch-free
switch between the 25G and 10G references complete the block. It is
implemented flat on ASAP7 as the level ``tarsier_tsi`` at 1171.875 MHz
(0.853333 ns) in 25G mode and 625 MHz in 10G mode. The ports, registers and
every rule that verification needs are given in the Tarsier-TSI interface
manual; this document gives the structure that implements them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Module
     - Copies
     - Function
   * - ``tsi_ingress_port``
     - 8
     - port flops, stamp alignment and offset, CRC-32 check, packing of four words into a line, drop control
   * - ``tsi_descriptor_queue``
     - 8
     - ``DESC_DEPTH`` descriptors (stamp, length, FCS status) in clock-gated flops
   * - ``tsi_frame_buffer``
     - 8
     - the port's SRAM, line pointers, write priority, a read command queue and read capture
   * - ``tsi_merge``
     - 2
     - stamp comparison, read sequencing with credits, holding buffers, aligner, CRC-32 of 128 bits, egress FIFO and output stage
   * - ``tsi_time_counter``
     - 1
     - accumulate, step, load, 1PPS capture, rate-switch correction, time bus
   * - ``tsi_ahb_slave``, ``tsi_register_bridge``, ``tsi_registers``
     - 1 each
     - AHB-Lite in ``hclk``, request and acknowledge to the core domain, register file and counters
   * - ``tsi_clock_switch``
     - 1
     - glitch-free reference switch and rate status
   * - ``tsi_sram_256x128``, ``tsi_clock_gate``, ``tsi_gated_register``, ``tsi_sync``, ``tsi_reset_sync``, ``tsi_clock_or``, ``tsi_clock_test_mux``
     -
     - wrappers of the SRAM, the ICG cell, a register behind its own clock gate, the two-flop synchronizer, the reset synchronizer, the clock OR cell and the test clock mux

Size
~~~~

After synthesis at ``DESC_DEPTH`` 4 the block has 109,667 standard cells
and the eight SRAMs, about 2.1 times the requirement's 52,000 cells. No logic
is added to approach that figure and none is left out. The planned figures
are the estimates of the Tarsier-TSI architecture (Units), about 51,000
cells with ``DESC_DEPTH`` at 8. The measured figures count route-3's
synthesized netlist by unit (``scripts/unit_cells.py``). Registers keep their
hierarchical names, and a logic cell is counted with the unit of the net that
it drives where that net is named, or else with the unit whose cells read it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 14 16 14

   * - Unit
     - Copies
     - Planned, each
     - Cells, each
     - Cells, all copies
     - Flops, all copies
   * - ingress port
     - 8
     - 2,000
     - 3,171
     - 25,368
     - 4,928
   * - descriptor queue
     - 8
     - 1,600 at depth 8
     - 1,241
     - 9,929
     - 4,400
   * - frame buffer
     - 8
     - 600
     - 884
     - 7,075
     - 2,512
   * - merge
     - 2
     - 6,000
     - 23,972
     - 47,945
     - 13,264
   * - time counter
     - 1
     - 1,500
     - 8,373
     - 8,373
     - 1,670
   * - AHB slave, register bridge and register file
     - 1
     - 4,000
     - 10,857
     - 10,857
     - 2,749
   * - clock switch
     - 1
     - 40
     - 46
     - 46
     - 8
   * - 30 reset synchronizers, 2 test clock muxes, top level
     -
     -
     -
     - 74
     - 65
   * - total
     -
     - 51,140
     -
     - 109,667
     - 29,596

The block is 58,527 cells above the estimate, and the two merges make up
35,945 of them. The estimate of 6,000 cells a merge left out the storage of
its egress FIFO (16 words of 134 bits) with the output stage and of its four
holding buffers of four lines, 4,390 flops a merge, which with their write
and read selection come to about 7,250 cells a merge. The larger part is the
aligner, about 12,760 cells a merge, which is twice the estimate for the
whole merge. It shifts a 256-bit funnel by the byte offset to realign the
CRC stream, places the trailer and the FCS byte by byte in each of the 16
lanes, and computes the CRC-32 of 128 bits. The rest of the excess is in the ingress ports (9,368
more, about 700 cells a port in the offset addition with its rollover), the
time counter (6,873 more), the register side (6,857 more, which includes 42
counters of 32 bits and the read selection) and the frame buffers (2,275
more). At depth 4 the queues are 2,871 cells under the estimate for depth 8.

Data path
---------

The ingress port flop at the west edge registers each word. The stamp of the
frame is formed from the time bus, which is registered at the counter and
once more in each half of the west band, with the ``sop`` flag delayed by the
same number of cycles, so the stamp is C(k + 1) of the cycle k in which the
``sop`` word was at the pins. The offset is added in a separate pipeline
stage with nanosecond and second rollover.

A CRC-32 of 32 bits a cycle runs over the frame, and the residue after the
``eop`` word gives the FCS status. Four words are packed into a line of
16 bytes and written to the frame buffer. A 64-byte frame takes four lines.
Writes have priority at the SRAM, because the ingress cannot be stalled. At
25G line rate a port writes one line in about six cycles, and two lines can
fall in consecutive cycles at the end of a frame.

At the frame's last line the descriptor is committed to the queue. The queue
is a ring of ``DESC_DEPTH`` entries of 107 bits (48 seconds, 30 nanoseconds,
16 fraction, 12 length and 1 FCS status); each entry is written through its
own clock gate. An entry is reserved at the frame's ``sop`` and freed when the
merge selects its frame, or at once when the frame is dropped.

The merge registers the four queue heads at its inputs, because the queues
sit in the central band, and keeps the earliest of them in a two-stage
comparison (seconds, nanoseconds, fraction, lower port on a tie). A popped
port is masked while its stale head is still in the comparison. The
choice is taken when the current frame's last read is issued, so the next
frame's first read follows in the next cycle with no idle cycle, and a frame
that commits while a long frame streams still competes until that cut-off.

Reads and credits
~~~~~~~~~~~~~~~~~

The merge issues at most one line read per cycle. Each read is a command to
the chosen port's frame buffer, which holds up to four commands and performs
the oldest in any cycle without a write. Lines come back in order on the
port's own return bus into a four-line holding buffer in the merge. Two
counts bound the reads:

- Egress credits, in words of the 16-word egress FIFO. A read takes one
  credit, and the frame's last read takes exactly one more for the word that
  the trailer adds. A frame of L bytes has ceil(L / 16) reads and leaves as
  ceil((L + 16) / 16) = ceil(L / 16) + 1 words, so every credit taken is
  returned when its word leaves the FIFO, for every L mod 16.
- Holding credits, four per port. A read takes one of its port's, and it is
  returned when the aligner takes the line. A port's command queue and
  holding buffer can therefore never hold more than four lines, whatever
  the other ports and the aligner do.

No read is issued without both credits, so a falling ``aggM_ready`` never
has to stop the read pipeline. When the merge is idle, every egress credit
and every holding credit is back, which an assertion in the merge checks.

Aligner and egress
~~~~~~~~~~~~~~~~~~

The aligner takes lines in frame order from the holding buffer of the
current frame's port, with a bubble where a line is late. It drops the
original FCS, places the 16-byte trailer at byte (L - 4) mod 16 of its
word, and runs a CRC-32 over 16 bytes a cycle in two pipeline stages. The
new FCS is placed after the trailer. Every word, the aligner's bubbles
excepted, is written into the 16-entry egress FIFO, which the merge grants
by credits. The FIFO and the output stage sit against the east edge.

Output stage
~~~~~~~~~~~~

At 1171.875 MHz the aggregation port leaves about 300 ps inside the block for
``aggM_ready`` to be used and for the word to leave, so ``aggM_ready`` reaches
only the D inputs of a few flops beside its pin, through one buffer and one
AO21. No clock gate enable, FIFO pointer or wide select depends on it within
the cycle. The word leaves from flops through one 2:1 select.

The stage holds two word registers of 134 bits (data, ``sop``, ``eop``,
``empty``) with a valid bit each, and an advance flop in several copies:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Content
   * - next
     - the word that follows the offered one. It loads from the FIFO head, or
       from the aligner's word when the FIFO is empty, in each cycle in which
       the advance flop is set or next holds no valid word, and keeps its word
       otherwise.
   * - skid
     - the word offered in the previous cycle. It loads next while the
       advance flop is set and keeps its word while it is clear, so it holds
       a stalled word.
   * - advance
     - set when the port moved its word or offered none in the previous
       cycle. D = ``aggM_ready`` or (advance and not next valid), which
       equals ``aggM_ready`` or not ``aggM_valid`` because skid is valid
       whenever advance is clear.

The port presents next while the advance flop is set and skid while it is
clear, so ``aggM_valid`` is the selected valid bit. A register without a valid
word holds zeros, so the port's data and flags are zero while ``aggM_valid`` is
low. With ``aggM_ready`` held high the advance flop stays set and next loads a
word in every cycle in which one is there, so the port moves one word a cycle.
When the port stalls, the advance flop clears, the port shows skid, which
holds the stalled word, and next keeps the word after it (or loads one if it
had none). The first cycle with ``aggM_ready`` high moves the stalled word and
sets the advance flop, so next is offered in the cycle after, with no bubble.
While the advance flop is set and next holds no valid word, the FIFO is
empty. An assertion checks this, and with it that a word is never left
waiting in the stage while ``aggM_ready`` is high.

Every word that the aligner gives is written into the FIFO. A word that next
loads straight from the aligner is written and popped in the same cycle, so
each load of a valid word into next pops one entry. Credits return on pops
only: ``returned`` is the pop, registered, and goes to the merge's credit
count. Words in next and skid hold no credit, so an idle merge has all 16
credits back whatever ``aggM_ready`` does. The credit loop, from a pop through
the registered return, the credit count, the read command, the SRAM access and
capture, the holding write, the aligner and the FIFO write, is 11 cycles (one
more for each of up to two write collisions), so 16 credits sustain line rate.
After a long stall the FIFO holds exactly 16 words and the stage 2, so the
FIFO's overflow assertion stays. A frame counts as sent (``frame_sent``) when
the advance flop is set and skid holds a valid ``eop`` word, which is the
cycle after that word moved, as before. The stage adds no cycle of latency,
since next loads straight from the aligner when the FIFO is empty.

Reset clears both valid bits and both word registers (data and flags), sets
the advance flop, makes the FIFO pointers equal and leaves no credit return
pending. Where next and skid are clock-gated, the gate enables include reset.

ASAP7 has no 2:1 multiplexer cell, so each of the 135 selected bits is an
AO22 (or AOI22) with both polarities of the select, about 270 select pins.
The advance flop is therefore built as 17 copies: 16 of them each select
8 data bits of the port and of the next and skid loads, and the last selects
the flags and valid bits and serves the pop and ``frame_sent``. Yosys merges
flops with equal inputs, so each copy feeds back its own output (D =
``aggM_ready`` or (that copy and not next valid)), which keeps them apart, and
an assertion checks that the copies are equal. The copies belong to the port registers'
clock group, within 30 ps of the mean latency. Each copy sits among the
selects that it drives, so that the wire is on the ``aggM_ready`` side, which
the packed pins of the port keep short.

Next valid also feeds every copy and every load enable, so route-4 found its
net four buffers deep ahead of the port's valid select, 18.5 ps over the
budget. The valid select therefore reads a copy of next valid whose only
load it is, kept apart from next valid in the same way as the advance copies
(its enable is written as logic with its own feedback), and an assertion
checks that the two are equal.

Latency
~~~~~~~

From the cycle in which the last ingress word of a 64-byte frame is at the
pins to the cycle in which its first egress word is presented on the aggregation port, with
no other traffic:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - port flop, last CRC step and last line packed
     - 1
   * - line write
     - 1
   * - descriptor commit
     - 1
   * - queue head to merge
     - 1
   * - queue head register, stamp comparison and grant
     - 3
   * - read command to the SRAM channel
     - 1
   * - SRAM access and capture
     - 1
   * - read data to the east band
     - 1
   * - holding buffer take, line register, aligner and CRC stages, word register
     - 5
   * - bypass into next (Output stage)
     - 1
   * - total
     - 16, against the limit of 20

Throughput
~~~~~~~~~~

At 25G line rate a port carries 25 Gb/s, which is 2.667 bytes a core cycle,
with 32-bit words in two of every three cycles. A 64-byte frame with 20 bytes
of preamble and gap then takes 31.5 cycles, and a merge needs
4 x 5 / 31.5 = 0.635 egress words a cycle against 1.0. At 10G a port carries
2 bytes a cycle of the 625 MHz clock, and the same load needs 0.476.

Time counter
------------

The counter holds seconds (48 bits), nanoseconds (30) and fraction (32).
Each cycle it adds the increment of the rate in use and any pending step.
The sum, the sum less 10^9 and the sum plus 10^9 are formed in parallel and
one is chosen by range, so the loop is one adder and a multiplexer deep. A
rollover is registered and moves the seconds a cycle later, where the
seconds one up and one down are kept ready in 16-bit segments with
registered all-ones and all-zeros flags, so no carry runs across 48 bits in
one cycle. A step is limited to a
magnitude of at most 999,999,000 ns, which keeps the sum, with up to 2.5
increments of at most 256 ns, within one second of the range.

The first cycle after a rate-switch gap adds 2.5 increments of the new rate
in place of one, which is the gap's mean less the request delay (Clocks). A
load adds the same constant of the rate in use for the mean latency of its
synchronizer, and the 1PPS capture is corrected for that latency too. An
edge whose synchronizer spanned the gap is marked invalid or ignored. The
longest gap between core edges outside a core reset is 4.8 ns plus the
request delay, at most 5.1 ns. With a 1.6 ns period after it that comes to
6.7 ns, and the minimum width of 8 ns high and 8 ns low on ``pps_in`` and
``time_load_in`` (interface manual, Ports) covers it with the
synchronizer's setup and hold, so at least one core edge samples each
level.

Register bridge
---------------

The AHB slave registers the address phase, takes ``hwdata`` in the data
phase and raises a request level toward the core domain, with address,
write flag and data held in flops that no reset clears. The core side
synchronizes the request, performs the access and raises its acknowledge
with the read data and error flag, which are synchronized back. The slave
then drops the request and ends the transfer, and starts no new request
until the synchronized acknowledge is low. The core side takes a request
only on a rising edge of its synchronized copy after its own reset, so a
request that was already high when a core reset ended is not served. A
synchronized copy of the core's reset lets the slave answer ERROR while the
core is in reset.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - SDC clock
     - Pin
     - Period
     - Reaches
   * - ``ref25``
     - ``ref25_clk``
     - 0.853333 ns
     - the switch; the core in ``func25``
   * - ``ref10``
     - ``ref10_clk``
     - 1.6 ns
     - the switch; the core in ``func10``
   * - ``hclk``
     - ``hclk``
     - 4.0 ns
     - AHB slave and the bridge's ``hclk`` half
   * - ``scan``
     - ``scan_clk``
     - 10.0 ns
     - every scan flop in ``shift``

The switch gates each reference with an ICG. The request of a branch is its
rate selected and the other branch's first synchronizer stage low. It passes
a two-flop synchronizer in the branch's own domain, and the branch's ICG
enable is high while both of its stages are high. The 10G enable is also
``rate_10g``, which the core reads as the rate in use.

A branch's first stage is high from the edge that takes its request to the
edge of the branch's last pulse. When the request falls, the first stage
falls at the next edge and the enable falls with it, but the ICG latch is
closed while its clock is high and still passes the pulse of that edge,
which is the last one. Each request gate has two inputs, the select and the
other branch's first stage. The other branch is seen through that one flop,
so a turn-back cannot open the gate through skew between two stages of the
other branch. The later of the two inputs sets when the request rises, and
no flop other than the first stage samples a request. An enable changes
only on its own clock, since it is an AND of two flops of its own domain. It rises one
period of its own reference after its first stage, which takes the request
no earlier than the other branch's last edge, and its first pulse follows
one period later. The gated clock stays low while the ICG latch is open, so
the first stage has nearly a whole period to settle before the latch closes,
as in a two-flop synchronizer. That settle time is the period less the path
from the first stage through the AND to the ICG enable, and only the
clock-gating check bounds that path.

A select that turns back before a branch's second stage has followed its
first (a core reset in the middle of a switch) leaves that branch without a
pulse. Its first stage falls on the edge at which its second stage rises,
and the enable never rises. The AND may glitch on that edge, but only while
the ICG latch is closed. The other branch's request rises as the first
stage falls. A select that turns back after a branch's enable has risen
stops that branch as in a plain switch, with its last pulse on the edge at
which its first stage falls. A branch abandoned by a turn-back therefore
passes no pulse if its second stage had not followed, and otherwise stops
normally.

The gated clocks are joined by an OR cell. A test mux after the switch
selects ``scan_clk`` when ``test_mode`` is high, and a second test mux does
the same for ``hclk``. One tree serves the core clock in both functional
modes.

Switching from 25G to 10G, the last 25G edge is the first ref25 edge after
the select changes. The first edge of the new branch comes 2 to 3 periods of
the new reference plus a delay d after the last edge of the old one, with
the phase of the two references (3.2 to 4.8 ns plus d going to 10G, 1.71 to
2.56 ns plus d going to 25G). The delay d runs from the old branch's last
edge to the new branch's request at the D pin of its first stage. It is the
old first stage's clock-to-Q, the request gate and the wire, or the arrival
of a select that reaches the new branch's gate later than that. The shortest
low phase at the switch output is two ref25 periods less half a ref10
period (0.91 ns) plus d, going to 25G.

The counter's correction adds 2.5 periods of the new reference, so a switch
leaves a time error of at most half a new period plus d (0.8 ns plus d going
to 10G, 0.43 ns plus d going to 25G). The crossing constraints bound each
first stage's path into the other branch's first stage at 300 ps. A switch
each way therefore stays within 0.8 + 0.43 + 2 x 0.3 = 1.83 ns of the 2 ns
that the requirement allows, provided that the select reaches the two
request gates within 300 ps of each other. The select reaches both gates
from one register (``u_registers.u_rate_select``) through the switch's
select multiplexers, and the run records give the routed design's figures.

``rate_10g`` rises a full ref10 period before the first 10G edge, but it
falls on the last 10G edge itself. The core registers that read it must
therefore see it change after their own clock edge. In ``func10`` this is a
hold path within ref10 across about 400 ps of tree insertion, which the
``func10`` hold repair meets (review L9). In ``func25`` it is a crossing
bounded at two ref25 periods.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Case analysis
     - Live clocks
   * - ``func25``
     - ``test_mode`` 0, ``scan_en`` 0, 10G branch off
     - ref25 through the switch, ref10 to its synchronizers, hclk
   * - ``func10``
     - ``test_mode`` 0, ``scan_en`` 0, 25G branch off
     - ref10 through the switch, ref25 to its synchronizers, hclk
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - scan

The 427 ps limit on core clock phases is checked in a zero-delay simulation
of the final netlist at 1 ps resolution, with ref25 drawn at 427 ps high and
427 ps low and ref10 at 800 and 800 ps, at the switch output and at one
register clock pin, over many phase offsets in both directions. The drawn
ref25 period is 854 ps, slightly longer than the true one (half period
426.67 ps), and the testbench's ``rate_switch`` run programs the 25G
increment for 854 ps to match. An SDF-annotated run at the slow and fast
corners reports the tree's duty-cycle distortion beside it.

Clock tree
~~~~~~~~~~

The switch and the core test mux are placed at the centre of the core, where
the core tree has its root. The two reference pins are neighbours in the
middle of the south edge. Each drives one BUFx12f at the pin, and both run
straight north to a second BUFx12f beside the switch, which drives the
switch's clock pins, so that the two functional modes see the same tree within
a few picoseconds and those pins keep their clock slew limit. The switch's gates, its OR and the test mux
are LVT cells at a higher drive than the wrappers name, and every clock gate
is an ICGx2 in LVT.

The tree below the test mux is built by OpenROAD from BUFx4, BUFx8 and
BUFx12f in LVT, with its wires on M4 to M7. The builder's own latency
balancing is taken out, because it delays every branch to the slowest gated
one. Instead the registers are balanced by group: the free tree and the
registers behind each clock gate each get BUFx2 delay cells at their entry,
up to the latest group. The free tree is mostly buffer delay and a gated
branch mostly wire and clock gate, so the two scale differently between the
slow and fast corners, and each group is padded halfway between what the two
corners ask. The free tree's port registers sit at its far leaves along the
core's edges, and the port budgets and sign-off's port skew band (5% of the
period) count from the core registers' mean. The free tree is therefore
padded by the mean of its port registers rather than of all its registers,
and it takes no part in setting the target. Before the padding, each free
leaf is moved to the nearest tap of its parent's level where that shortens
its wire by more than 10 um, because the builder does not always hang a
leaf from its nearest tap (review L10). The SRAM clock pins are left off the
tree while it is built and then join the nearest free leaf, so that each
SRAM is clocked with the registers of its channel.

The core registers' mean latency is given to chip integration per mode by
``scripts/clock_tree_figures.tcl`` (``build/figures/clock_tree.csv``).

The requirement asks for 420 ps of insertion delay through the mux, with
80 ps of skew. The budget counts from ``ref25_clk`` at SS, and ``ref10_clk``
takes the same path through its own gate of the switch:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Stage
     - Budget (ps)
     - Built (ps)
   * - pin to the buffer at the pin
     - 30
     - 32
   * - run of 142 um north to the buffer beside the switch
     - 60
     - 66
   * - switch gate and OR
     - 45
     - 44
   * - test mux (AO22x2) onto the root net
     - 40
     - 46
   * - trunk, root buffer to the last level before the leaf
     - 150
     - 210 to 240 (six to seven BUFx12f levels of about 30 ps)
   * - clock gate (gated registers) or nothing
     - 25
     - 25 to 30
   * - leaf buffer and leaf net
     - 70
     - 50 to 110, and two more buffer levels below each gate
   * - total, mean over the registers
     - 420
     - 484 median group before padding, 504 mean after it

The stage figures of the built tree come from path reports at SS on the tree
of trial cts-clone (route-3's placement), and the group figures from the tree
stage of grt-6. The tree as built spends about 60 ps more than the budget in the trunk,
because the builder's tree branches in two at every level, and the gated
registers sit two buffer levels below their gate. The padding of every group
to the latest then sets the mean. Cloning the gates to their clusters (trial
cts-clone) did not remove the levels below them. Meeting the budget takes a
trunk of fewer, stronger levels that reaches the clock gates and the free
leaf buffers directly, which is open (review L3).

Each request gate reads the other branch's first stage. The fanout buffers
that ``rate_10g`` gets across the core hang after the AND of the two 10G
stages, so they are not on the switch's handshake. The crossing constraints
bound each first stage's path into the other branch's first stage (Clocks),
and in ``func25`` the paths from the 10G first and second stages into the
core take the two-period bound of the rate status.

Hold is repaired in each mode, since each times paths that the others do not:
``func25`` after the tree, then ``func10`` (the 10G enable into the core
registers on the same reference) and ``shift`` (the crossings between the
core and ``hclk`` trees that ``scan_clk`` drives through both test muxes),
each in a session with that mode's constraints. In the ``shift`` session
the scan flops' SE pins, not the ``scan_en`` port, carry the case analysis,
since the timer passes no clock through a clock gate whose test enable is
held at 1 and would leave every gated register untimed.

Resets
------

``core_rst_n`` asserts asynchronously and is released through a synchronizer
in each of ref25, ref10 and the core clock. While it is asserted the switch
requests the branch that ``rate_strap`` names. Registers take a synchronous reset from their
domain's synchronizer, because the ASAP7 scan flops have no asynchronous
reset. The core reset synchronizer has two stages, and each unit has two
distribution stages of its own fed from them, all with an asynchronous clear, so every core register
takes its reset at the first core edge after ``core_rst_n`` falls, and cycle 0
follows the fourth edge after its release. ``hresetn`` is released
synchronously to ``hclk`` by the AHB system and is used as a synchronous reset
of the slave, so an access right after its release is not lost. In
``test_mode`` the synchronized resets follow the pins. The minimum reset
lengths and their effects are in the interface manual (Resets).

The core reset must last 64 ns. A reset that turns a switch back can leave
a longer gap than a plain switch, up to 6.4 ns with no wire delay and up to
8.0 ns with the delays at their bounds. In the longest case the last 10G
edge f1 comes after ``select10`` fell, and the 25G first stage takes its
request at a ref25 edge more than 746 ps later. A core reset with
``rate_strap`` at 10G comes before the next ref25 edge, where the 25G first
stage falls as its second stage rises, so the 25G enable never rises. The
10G first stage then takes its request at f1 + 3.2 ns, and the first 10G
edge comes at f1 + 6.4 ns. At 10G the 64 ns covers such a gap (8.0 ns), the
two synchronizer stages and the two distribution stages (6.4 ns), the
slave's sight of the reset through its own synchronizer (12 ns), its ERROR
response (8 ns) and the core's sight of the dropped request (4.8 ns),
39.2 ns in all. ``hresetn`` must last 8 ``hclk``
periods, which covers a core-side access of up to 10 core cycles and the
return of its acknowledge through the synchronizer, which keeps sampling
during the reset.

Test
----

Every flop is a scan flop (SDFHx1) except the flops of the clock switch and
of the reset synchronizers, which are clocked by the references or need an
asynchronous clear that no ASAP7 scan flop has. They are left out of the
chains and of the length balance:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Instances
     - Reason
   * - ``u_clock_switch`` flops
     - clocked by ref25 or ref10 ahead of the test mux
   * - ``u_core_reset_sync``, the units' ``*_reset_sync`` distribution stages and the switch's reset synchronizers
     - asynchronous clear

The 16 chains are stitched by placement after global placement and lie
within 10% of each other in length. A DLLx1 lockup latch is placed wherever a
chain passes between the core tree and the ``hclk`` tree, in either
direction, because the two trees have different insertion delays in shift
mode. A chain takes its core flops first and its ``hclk`` flops behind the
latch, or the other way round where none of its ``hclk`` flops may end it.
``test_mode`` and ``scan_en`` each have a buffer at their pin. Clock gates take
``scan_en`` on SE. No chain ends on a synchronizer's first stage. The stitch
takes a flop as a first stage when its D comes, through repeaters or through
up to six cells of logic, from ``core_rst_n``, ``pps_in``, ``time_load_in``
or a register of another tree, which covers a reset synchronizer's test-mode
bypass.

Floorplan
---------

The core is sized so that the standard cells after scan replacement and the
eight SRAMs fill 52% of it, with height 1.4 times width. The SRAM
(``fakeram_256x128``) is 16.72 by 84.0 um with every pin on its west face on
M4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - west band
     - eight port slices in port order, port 0 at the north end, port flops against the west edge. Level with ports 2 to 4 the register file, and north of it, level with ports 1 and 2, the time counter
   * - north end of the west band and the channels of SRAMs 0 and 1
     - AHB slave along the north edge at the west end of the AHB pins, register bridge south of it
   * - north SRAM row, flush with the core's top edge
     - SRAMs of ports 0 to 3 from west to east, R0
   * - south SRAM row, flush with the core's bottom edge
     - SRAMs of ports 4 to 7 in the same way
   * - channel west of each SRAM, 10 um with its halo, and a 2 um halo on its east face
     - the frame buffer's registers and the hold buffers of its inputs
   * - central band
     - stamp and offset stages of the ingress ports, descriptor queues, time bus register at the west end level with port 3, clock switch at the centre, about a third of the merges' cells
   * - east band
     - merge 0 in the north half, merge 1 in the south half, egress FIFO and output stage against the east edge

Only the SRAMs with their keep-outs and the pins are fixed. The units are not
fenced, so global placement puts them by their connections, and the table
gives where it put them in route-3. The register file and the time counter
exchange 481 signals (increments, step, load value, captures and time), so
they sit together. Their next widest connections run to the eight ingress
ports, with 248 offset bits and 57 event strobes between the register file
and the ports, and the 94-bit time bus from the counter. The port flops lie
along the whole west edge and the stamp and offset stages in the west half
of the central band, and the pair sits between them in the west band, near
its middle height (98% of the register file's synthesized cells and 82% of
the time counter's). The central band is taken by the descriptor queues,
about 40% of the ingress ports' cells and 30% of the merges'. The AHB side
has about 110 signals to the register file. Its pins are on the north edge,
centred on the core, and the slave and the bridge sit between the west end
of that pin row and the register file.

The SRAM row takes 4 x (10 + 16.72 + 2) = 115 um of the core width, and the
rest is shared between the west and east bands. The outline was frozen with
the RTL: route-3's netlist, with 18,925 um2 of cells after scan replacement
and 11,236 um2 of SRAM, gave a core of 203.472 by 285.120 um (die 207.792 by
289.440 um), a west band of 44.06 um and an east band of 44.53 um. The
floorplan script keeps these dimensions for every later netlist and reports
that netlist's starting utilization against them. The SRAMs obstruct M1 to M4 only. In ASAP7 M5 and M7
run north-south and M6 east-west, so the buses that cross an SRAM to the
east band use M6, which has 1,312 tracks over the SRAM's 84 um against about
530 crossing signals. Signal
routing is held to M2 to M7 within the requirement's M1 to M7, because M1
carries the cell pins and rails. The grid has M1 and M2 rails and M5 and M6
straps over the whole core, joined to the SRAMs' M4 supply pins, and M7
straps as the block's supply pins.

Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at the slow corner
   * - aggregation output
     - 555 ps outside, 252 ps inside from an advance copy with its 16 select loads (about 110 ps), through the AO22 select and the port buffer, with about 80 ps left for wire
   * - ``aggM_ready``
     - 555 ps outside, 218 ps through one buffer and one AO21 to the D pins of the advance flop's copies
   * - ingress input
     - 341 ps outside, 431 ps to the port flop's D pin
   * - AHB
     - 2.0 ns each way at 4 ns and 0.0 ns for hold, ``hresetn`` included
   * - SRAM read
     - 218 ps access, 240 ps with the 10% derate of its typical-only view, captured in its channel
   * - time counter loop
     - one add and select in 853 ps
   * - CRC-32 of 128 bits
     - two stages of about four XOR levels each

The figures count 5% OCV on a 420 ps clock path (21 ps), a setup
uncertainty of 3% (25.6 ps) and an SDFHx1 setup of 34 ps. Port registers are
placed against their edge and balanced to within 10 ps of the mean latency.
Hold is checked at the fast corner with 10 ps of uncertainty. SLVT cells are
held to 28% of instances or fewer.
