Tarsier-TSI interface
=====================

Tarsier-TSI is seen from outside through eight ingress ports, two aggregation
ports, an AHB-Lite slave, two asynchronous time inputs, the clock and reset
pins and the scan pins. This manual gives what each port does, the register
map, and the outcome wherever two requests meet on one address or resource.
The testbench and the reference model are written from it.

Bytes are numbered in frame order from 0. On every data bus the first byte
lies in the most significant bits (byte 0 of an ingress word in
``ingN_data[31:24]``, byte 0 of an egress word in ``aggM_data[127:120]``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``ingN_valid`` (N = 0 to 7)
     - in
     - 1
     - a word is presented in this core cycle
   * - ``ingN_sop``
     - in
     - 1
     - the word is the first of a frame
   * - ``ingN_eop``
     - in
     - 1
     - the word is the last of a frame
   * - ``ingN_empty``
     - in
     - 2
     - unused bytes at the end of the ``eop`` word, read only with ``eop``
   * - ``ingN_data``
     - in
     - 32
     - four frame bytes
   * - ``aggM_valid`` (M = 0, 1)
     - out
     - 1
     - a word is offered
   * - ``aggM_ready``
     - in
     - 1
     - the receiver takes the offered word
   * - ``aggM_sop``, ``aggM_eop``
     - out
     - 1 each
     - first and last word of an egress frame
   * - ``aggM_empty``
     - out
     - 4
     - unused bytes at the end of the ``eop`` word, 0 on other words
   * - ``aggM_data``
     - out
     - 128
     - sixteen egress bytes
   * - ``hclk``
     - in
     - 1
     - AHB clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs
   * - ``pps_in``
     - in
     - 1
     - one pulse per second, asynchronous, captured on its rising edge, high and low for at least 8 ns each
   * - ``time_load_in``
     - in
     - 1
     - time load strobe, asynchronous, acts on its rising edge, high and low for at least 8 ns each
   * - ``ref25_clk``
     - in
     - 1
     - 1171.875 MHz reference, core clock in 25G mode
   * - ``ref10_clk``
     - in
     - 1
     - 625 MHz reference, core clock in 10G mode
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``rate_strap``
     - in
     - 1
     - static deployment rate (1 for 10G), the reset value of the rate select
   * - ``scan_clk``
     - in
     - 1
     - scan clock, 100 MHz, used only with ``test_mode`` high
   * - ``test_mode``
     - in
     - 1
     - selects ``scan_clk`` for every register and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 each
     - scan chains; ``scan_out`` is driven low until the layout stitches the chains

In functional operation ``test_mode`` and ``scan_en`` are held low.

Ingress ports
-------------

Each ingress port is sampled on every rising edge of the core clock. A word
is taken when ``ingN_valid`` is high and ignored otherwise. The port cannot
be stalled. A frame is the sequence of taken words from a word with
``ingN_sop`` to the next word with ``ingN_eop``, and ``valid`` may be low for
any number of cycles between its words. Its length in bytes is
L = 4 x (words) - ``ingN_empty``, and its last four bytes are the original
frame check sequence (FCS).

.. list-table:: Ingress frame handling
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - 64 <= L <= 2048, a free descriptor entry at the ``sop`` word, a free buffer line for each line
     - stored and committed, ``FRAMES`` counts it, and ``FCS_ERRORS`` too if the FCS is bad
   * - L < 64 or L > 2048, or ``sop`` and ``eop`` in one word
     - dropped whole, ``DROP_LENGTH`` counts it; a frame longer than 2048 bytes is dropped at its 2049th byte and its further words are discarded up to ``eop``
   * - no free descriptor entry when its ``sop`` word is taken
     - dropped whole, ``DROP_QUEUE`` counts it
   * - no free buffer line when one of its lines must be written
     - dropped whole, ``DROP_BUFFER`` counts it, and its lines are freed
   * - a ``sop`` word while a frame is open
     - the open frame is dropped and counted in ``DROP_LENGTH``, and a new frame starts
   * - a word without ``sop`` while no frame is open
     - ignored and not counted
   * - words while the core is in reset
     - ignored; a frame open when a core reset is asserted is discarded and not counted

A frame is counted once, under the first row of the table that applies to
it, whatever the order in which its reasons arise, and it is not counted
again when a ``sop`` word ends it.
The FCS is the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected, preset to
all ones, complemented), sent least significant byte first. A frame whose FCS
is bad is still forwarded, with bit 0 of its FCS status clear.

A descriptor entry is reserved when the ``sop`` word of a frame is taken and
the frame is not dropped for a full queue. It stays in use until the merge
selects that frame, or until the frame is dropped later. A frame dropped
after its ``sop`` frees its entry and lines for a ``sop`` word presented two
or more cycles after the word that decides the drop (its ``eop`` word, the
word with its 2049th byte, or the word that completes a line that finds no
free line), and either outcome holds for a ``sop`` word in the cycle between.
A ``sop`` word that cuts an open frame takes over that frame's entry, if it
still holds one. The ``sop`` check sees the entries in use at the start of
its cycle, so an entry freed by a selection in that cycle does not count as
free. A buffer line
is in use from its write until the merge's read of it is performed at the
SRAM. Each port has ``DESC_DEPTH`` entries (4 in this release, set from the first synthesis) and 256 lines
of 16 bytes.

With ``aggM_ready`` low, a merge goes on issuing reads until its 16 egress
credits are taken, selecting frames and freeing their entries and lines up
to that point, so the entries and lines in use are exact once no read has
been issued for 32 core cycles. Within 32 core cycles of a change of
``aggM_ready``, whether a frame that meets a full queue or a full buffer is
stored or dropped is free.

Stamp
-----

The time counter advances once in every core cycle. Its value in core cycle
k is written C(k), as seconds, nanoseconds and a 32-bit fraction of a
nanosecond. The stamp of a frame whose ``sop`` word is presented at the pins
in cycle k is C(k + 1) plus the port's ``OFFSET``, with nanosecond and second
rollover: the nanosecond field stays in 0 to 999,999,999 and the seconds
field takes the carry or borrow, modulo 2^48. The fraction is not changed by
the offset. Frames whose ``sop`` is presented before the address phase of an
``OFFSET`` write use the old value, frames whose ``sop`` is presented 8 or
more core cycles after the write completes on the AHB use the new one, and a
frame in between may use either.

Cycle 0 after a core reset is the cycle started by the fourth rising edge of
the core clock at which ``core_rst_n`` is sampled high. C(0) is zero, and
a word presented in cycle 0 is taken. Without a step, a load or a rate switch,
C(k + 1) = C(k) + INC, where INC is ``INC25`` in 25G mode and ``INC10`` in 10G
mode, an unsigned number of 8 integer and 32 fraction bits of a nanosecond.

Aggregation ports
-----------------

Merge M takes the committed frames of ports 4M to 4M + 3 and sends each of
them once, as an egress frame of L + 16 bytes:

.. list-table:: Egress frame
   :header-rows: 1
   :widths: 25 15 60

   * - Bytes
     - Size
     - Content
   * - 0 to L - 5
     - L - 4
     - the received frame without its FCS
   * - L - 4 to L + 11
     - 16
     - the trailer
   * - L + 12 to L + 15
     - 4
     - new FCS, the CRC-32 of bytes 0 to L + 11, in the ingress FCS's byte order

.. list-table:: Trailer
   :header-rows: 1
   :widths: 20 15 65

   * - Trailer bytes
     - Bits
     - Field
   * - 0 to 5
     - 48
     - stamp seconds, most significant byte first
   * - 6 to 9
     - 32
     - stamp nanoseconds (0 to 999,999,999)
   * - 10 to 11
     - 16
     - the upper 16 bits of the stamp's fraction
   * - 12
     - 8
     - source port: ``UNIT`` in bits 7:3, the ingress port number in bits 2:0
   * - 13
     - 8
     - FCS status: bit 0 set for a good original FCS, bits 7:1 zero
   * - 14 to 15
     - 16
     - zero

The egress frame occupies ceil((L + 16) / 16) words, the first with
``aggM_sop`` and the last with ``aggM_eop`` and ``aggM_empty`` = (16 - L mod 16)
mod 16. A word moves in each cycle in which ``aggM_valid`` and ``aggM_ready``
are both high. While ``aggM_valid`` is high and ``aggM_ready`` low, the
offered word and its flags hold. ``aggM_valid`` may be low between the words
of a frame. While ``aggM_valid`` is low, ``aggM_sop``, ``aggM_eop``,
``aggM_empty`` and ``aggM_data`` are zero, and the unused bytes of an ``eop``
word are zero. Every core register takes its reset
value at the first rising core clock edge after ``core_rst_n`` is asserted, so
``aggM_valid`` is low from then until cycle 0. A word offered in the cycle in
which ``core_rst_n`` falls may still move, and an egress frame cut by a core
reset ends without an ``eop`` word.

Frames of one port leave in the order of their commit. Among the ports of one
merge, the next frame is selected in the cycle in which the current frame's
last SRAM read is issued, or in any cycle while the merge has no frame, from
the queue heads as they stood three cycles earlier, since the heads are
registered and the comparison takes two more cycles. The frame with the
earliest stamp wins (seconds, then nanoseconds, then the 16-bit fraction),
and on equal stamps the lower port number. A descriptor is seen at the head from the fourth core
cycle after its frame's ``eop`` word is presented. The frames of one port
always leave in commit order, whatever their stamps. With ``aggM_ready`` held
high, this gives the order that the testbench checks: a frame B is never sent
before a frame A of the same merge with an earlier stamp when A is at the
head of its port's queue, its predecessor of the same port was selected
before the frame sent ahead of B, and A's ``eop`` was presented at least 24
core cycles before the last word of the frame sent ahead of B.

With ``aggM_ready`` high, a lone 64-byte frame's first egress word is
presented at most 20 core cycles after the cycle in which its last ingress
word is presented (16 in the design). Each aggregation port moves one word in
every cycle in which it has a word and ``aggM_ready`` is high, which carries
64-byte frames from its four ports at 25G line rate with no drop.

Time counter
------------

The counter holds seconds (48 bits), nanoseconds (30 bits, 0 to 999,999,999)
and a 32-bit fraction. Each core cycle adds the increment of the rate in use,
and a pending step in the same sum, with one second carried or borrowed.
The seconds field counts modulo 2^48, so a step back from second 0 reaches
second 2^48 - 1.

.. list-table:: Time events
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect
   * - step
     - a write of ``STEP`` (signed, magnitude at most 999,999,000 ns) is added once, in one core cycle between the address phase of the write and its completion on the AHB
   * - load
     - a write of ``LOAD_NS`` arms the load with the four load words; the next rising edge of ``time_load_in`` sets the time to the armed value plus the mean synchronizer latency, and disarms it
   * - 1PPS capture
     - each rising edge of ``pps_in`` captures the time less the mean synchronizer latency
   * - rate switch
     - the first core cycle after the clock gap adds the gap's mean length, 2.5 increments of the new rate, in place of one increment

On the scale of the stamps, the time of a clock edge is C(k) of the cycle
that the edge starts, so a word's stamp is the time of the edge that takes
it. The synchronizer of ``pps_in`` and ``time_load_in`` takes 2 to 3 core
cycles, and its mean latency is subtracted from a capture and added to a
load in increments of the rate in use. A capture then equals the time of the
pin edge within half a core period, and after a load the time equals the
armed value at the pin edge within half a core period. A 1PPS edge or load edge whose synchronizer spanned
a rate-switch gap cannot be timed: such a capture is marked invalid, and such
a load is ignored, reported in ``TIME_STATUS`` and stays armed. A load and a
step in the same cycle: the load wins and the step is discarded. A step and a
second rollover in the same cycle: the step is part of the sum and the
rollover is taken on the result, so the nanosecond field never leaves its
range. A load with no armed value has no effect.

One rate switch in each direction leaves the time within 2 ns of a reference
clock that runs without pause, measured at the stamps of frames sent after the
switch (within 0.8 ns going to 10G and 0.43 ns going to 25G, each plus the
switch's own request delay of at most 0.3 ns, specification, Clocks).

AHB-Lite slave
--------------

The slave decodes ``haddr[11:0]`` when ``hsel``, ``hready`` and ``htrans[1]``
are high. Only word accesses are served. Every access holds ``hreadyout`` low
for one or more cycles while the core side performs it, then ends with OKAY,
or with the two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait
OKAY. While ``hsel`` is low, and in the data phase of a transfer to another
slave, ``hreadyout`` is high and ``hresp`` is OKAY. ``hrdata`` is zero except
in the last cycle of a read that ends with OKAY.

.. list-table:: Responses
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - ``hsize`` other than word, or ``haddr[1:0]`` not zero
     - ERROR, no effect
   * - an address outside the register map
     - ERROR, no effect
   * - a ``STEP`` write of magnitude over 999,999,000, an ``OFFSET`` write of magnitude 10^9 or more, or a ``LOAD_NS`` write of 10^9 or more (unsigned)
     - ERROR, no effect
   * - a write to a read-only register other than a counter
     - OKAY, no effect
   * - any access while the core is in reset
     - ERROR, no effect
   * - any other access
     - OKAY

Registers
---------

Every register is 32 bits wide and sits in the core domain. Unused bits read
zero and ignore writes. Counters are 32 bits, wrap, and are cleared by a write
of any value. Per-port registers lie at 0x100 + 0x20 x N, per-merge registers
at 0x200 + 0x20 x M.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x54534901
     - block identifier
   * - 0x004
     - ``UNIT``
     - RW
     - 0
     - bits 4:0, unit number placed in the trailer's source port
   * - 0x008
     - ``RATE_CTRL``
     - RW
     - ``rate_strap``
     - bit 0, rate select (1 for 10G)
   * - 0x00C
     - ``RATE_STATUS``
     - RO
     - ``rate_strap``, 0
     - bit 0, rate in use (1 while the 10G reference drives the core clock); bit 1, a switch is pending (select and rate in use differ)
   * - 0x010
     - ``INC25_NS``
     - RW
     - 0x00
     - bits 7:0, integer nanoseconds of the 25G increment
   * - 0x014
     - ``INC25_FRAC``
     - RW
     - 0xDA740DA7
     - fraction of the 25G increment (0.853333 ns)
   * - 0x018
     - ``INC10_NS``
     - RW
     - 0x01
     - bits 7:0, integer nanoseconds of the 10G increment
   * - 0x01C
     - ``INC10_FRAC``
     - RW
     - 0x9999999A
     - fraction of the 10G increment (1.6 ns)
   * - 0x020
     - ``TIME_SEC_LO``
     - RO
     - 0
     - a read copies the current time into the time shadow and returns seconds 31:0
   * - 0x024
     - ``TIME_SEC_HI``
     - RO
     - 0
     - shadow seconds 47:32 in bits 15:0
   * - 0x028
     - ``TIME_NS``
     - RO
     - 0
     - shadow nanoseconds
   * - 0x02C
     - ``TIME_FRAC``
     - RO
     - 0
     - shadow fraction
   * - 0x030
     - ``STEP``
     - RW
     - 0
     - signed nanoseconds; a write requests one step and reads back the value last accepted
   * - 0x034
     - ``LOAD_SEC_LO``
     - RW
     - 0
     - load seconds 31:0, staged
   * - 0x038
     - ``LOAD_SEC_HI``
     - RW
     - 0
     - bits 15:0, load seconds 47:32, staged
   * - 0x03C
     - ``LOAD_FRAC``
     - RW
     - 0
     - load fraction, staged
   * - 0x040
     - ``LOAD_NS``
     - RW
     - 0
     - load nanoseconds; a write copies all four staged words into the armed value and arms the load
   * - 0x044
     - ``TIME_STATUS``
     - RO, W1C
     - 0
     - bit 0, load armed (RO); bit 1, a load was done (W1C); bit 2, a load edge was ignored in a rate-switch gap (W1C); bit 3, a step is pending (RO)
   * - 0x048
     - ``PPS_STATUS``
     - RO
     - 0
     - a read copies the last capture into the 1PPS shadow and returns bit 0, set when that capture arrived since the previous read, and bit 1, set when it is invalid. The read clears bit 0.
   * - 0x04C
     - ``PPS_SEC_LO``
     - RO
     - 0
     - shadow capture seconds 31:0
   * - 0x050
     - ``PPS_SEC_HI``
     - RO
     - 0
     - shadow capture seconds 47:32 in bits 15:0
   * - 0x054
     - ``PPS_NS``
     - RO
     - 0
     - shadow capture nanoseconds
   * - 0x058
     - ``PPS_FRAC``
     - RO
     - 0
     - shadow capture fraction
   * - 0x100 + 0x20N
     - ``OFFSET``
     - RW
     - 0
     - signed nanoseconds added to the stamps of port N
   * - 0x104 + 0x20N
     - ``FRAMES``
     - counter
     - 0
     - frames of port N committed
   * - 0x108 + 0x20N
     - ``FCS_ERRORS``
     - counter
     - 0
     - committed frames of port N with a bad FCS
   * - 0x10C + 0x20N
     - ``DROP_QUEUE``
     - counter
     - 0
     - frames of port N dropped for a full descriptor queue
   * - 0x110 + 0x20N
     - ``DROP_BUFFER``
     - counter
     - 0
     - frames of port N dropped for a full frame buffer
   * - 0x114 + 0x20N
     - ``DROP_LENGTH``
     - counter
     - 0
     - frames of port N dropped for their length
   * - 0x200 + 0x20M
     - ``FRAMES_OUT``
     - counter
     - 0
     - egress frames of merge M whose last word has moved

A time, capture or load value is read or written in several words. Software
reads ``TIME_SEC_LO`` or ``PPS_STATUS`` first, and the other words then come
from the shadow, so the words always belong to one instant. Software writes
``LOAD_NS`` last, and a ``time_load_in`` edge that arrives while the staged
words are being written uses the previously armed value.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - SRAM line write and line read in one cycle
     - the write is performed; the read waits and is performed in the next cycle without a write. The two never address the same line, because a line is read only after its frame is committed and written again only after it is read.
   * - counter event and clearing write in one cycle
     - the clear is applied first and the event is counted, so the counter reads 1
   * - step and second rollover
     - the step is in the sum and the rollover follows from the result
   * - step and load in one cycle
     - the load wins and the step is discarded
   * - load words written while a ``time_load_in`` edge arrives
     - the edge uses the armed value, which changes only at the ``LOAD_NS`` write
   * - 1PPS edge and load edge taking effect in one core cycle
     - the capture holds the time before or after the load, free
   * - 1PPS edge during a rate switch
     - the capture is taken and marked invalid in ``PPS_STATUS``
   * - load edge during a rate switch
     - ignored, reported in ``TIME_STATUS`` bit 2, the load stays armed
   * - 1PPS read while a new capture arrives (the capture completes in the core cycle of the ``PPS_STATUS`` read)
     - bit 0 is set and the new capture is copied into the shadow. The next read returns bit 0 clear, unless yet another capture has completed.
   * - ``TIME_STATUS`` read in the core cycle in which a load takes effect
     - bit 0 clear and bit 1 set, so a read shows a load either armed or done
   * - AHB access during a rate switch
     - completes with OKAY once the core clock runs again
   * - AHB access during a core reset
     - ERROR, no effect
   * - AHB access whose acknowledge comes within 3 ``hclk`` periods of the assertion of a core reset
     - OKAY or ERROR, free. Nothing it did outlasts the reset, which returns every register to its reset value.
   * - AHB access after a core reset ends
     - ERROR when its address phase is sampled before the third rising ``hclk`` edge after the core clock edge that starts cycle 0, served when sampled at the sixth such edge or later, free in between
   * - ``LOAD_NS`` write and a ``time_load_in`` edge taking effect in one core cycle, with a value already armed
     - the edge loads the value armed before the write, and the write arms its own value again
   * - W1C of ``TIME_STATUS`` bit 1 or 2 in the cycle in which that event sets it
     - the bit stays set
   * - ``UNIT`` write while frames are in flight
     - frames whose first egress word moves before the write's address phase carry the old value, frames selected 8 or more core cycles after the write completes carry the new one, free in between
   * - ``STEP`` or ``OFFSET`` write against frame stamps
     - as in Stamp and Time counter: old value before the address phase, new value from 8 core cycles after completion, free in between
   * - ``hresetn`` during an access
     - the core side finishes the transfer already requested, with the address and data of that access, and the AHB slave starts no new transfer until the old acknowledge has ended. Whether a write cut so is performed is free.
   * - two merges and one register block
     - independent; the merges share no resource
   * - the frames of four ports at one merge
     - earliest stamp first, as in Aggregation ports

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 64 ns
     - every core-domain register to its reset value: time zero, queues and buffers empty, counters zero, rate select to ``rate_strap``, merges idle with ``aggM_valid`` low. The clock switch then reaches the strap's reference through its normal sequence, so a core reset alone keeps the deployment's clock. The AHB slave answers ERROR meanwhile.
   * - ``hresetn``
     - 8 ``hclk`` periods (32 ns)
     - the AHB slave and the ``hclk`` half of the register bridge only, with ``hreadyout`` high and ``hresp`` OKAY; registers, time and traffic are untouched

``core_rst_n`` asserts asynchronously and is released through a
synchronizer. The core ports accept traffic from cycle 0 (Stamp). ``hresetn``
is driven, as AMBA requires, with its release synchronous to ``hclk``, and is
timed as a synchronous input: the slave is in reset at every rising ``hclk``
edge at which ``hresetn`` is low, and an access whose address phase is
sampled at the first edge at which ``hresetn`` is high is served, with wait
states while an acknowledge of a cut access is still ending. The minimum
lengths cover, at either rate, a rate switch under way, the core pipelines'
synchronous reset, and a complete request and acknowledge handshake of the
bridge.

Rate switch
-----------

Software stops traffic on all ports, writes ``RATE_CTRL``, and waits for bit 1
of ``RATE_STATUS`` to clear. Both references keep running. The clock switch
stops the core clock for a few cycles and starts it from the other reference
with no phase shorter than 427 ps. The increment follows the reference that
drives the clock.
