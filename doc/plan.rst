==================
Thermal-TM plan
==================

Design
======

Thermal-TM is one 200 Gb/s slice of the fabric-side traffic manager of a
core-router line card, built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). Packets come in from the network processor (NP) on a 256-bit
AXI4-Stream port with the destination queue in ``np_tuser``. The segmenter cuts
them into 64-byte cells, and the buffer manager writes each cell to external
buffer memory through the memory controller (MC) and links it into one of 256
queues (64 fabric destinations by four classes). The dequeue scheduler picks
queues that hold cells and have fabric credit, the bank scheduler issues their
MC reads, and the read path carries the returned cells to four port
partitions. Each port frames its cells, trims the last cell of a packet to its
real length, and stripes the frames over four 16-bit lanes to the fabric
chiplet. The fabric returns credits per destination on one receive lane per
port, and those credits flow back into the dequeue scheduler.

.. code-block:: text

   NP --> segmenter --> buffer manager --> mc_wr --> buffer memory (MC)
                            |  link RAM, head and tail tables, free lists
                            v
                        256 queues --> dequeue scheduler (D0..D4)
                                              |
                                        ready queues --> bank scheduler --> mc_rd
                                                                              |
                        read path <-- mc_rd_resp <----------------------------+
                            |
            u_port0 .. u_port3: FIFO --> framer --> lane_tx --> fabric lanes
                                credit_rx <-- fabric receive lane
                            |
              credit levels --> dequeue scheduler

The design has two levels. The top, ``thermal_tm``, holds the segmenter, the
buffer manager with its ten macros, the two schedulers, the read path and the
APB registers. The port partition, ``tm_port``, is hardened once and placed four
times (``u_port0`` to ``u_port3``). The ports, formats and registers seen from
outside are specified in the interface document.

Rates and sizes
===============

A 65-byte packet takes 85 bytes of line time at 200 Gb/s once its 20 bytes of
preamble and gap are added, so the slice must carry
200 Gb/s / (85 x 8 bit) = 294 Mpps. Such a packet makes two cells, a full one
and one of a single byte.

On the ports a frame is a 12-byte header, the cell's payload and a 4-byte
CRC-32, padded with zeros to a whole lane cycle of 8 bytes (four lanes of 16
bits). A full cell gives 12 + 64 + 4 = 80 bytes, or ten lane cycles. The
trimmed one-byte cell gives 12 + 1 + 4 = 17 bytes, padded to 24. A 65-byte
packet therefore needs 104 bytes, and 294 Mpps x 104 x 8 bit = 245 Gb/s. If
the last cell were padded to a full frame it would need 160 bytes and 376 Gb/s.
The four ports carry 4 ports x 4 lanes x 16 bit x 1.25 GHz = 320 Gb/s, so only
the trimmed frames fit. This follows the variably formed frame of the
traffic-manager throughput analysis among the reference documents (section
3.2, Choice of maximum CFrame Payload size at B).

On the core side the NP delivers one 32-byte beat per cycle, so a 65-byte
packet takes three cycles and the NP can offer at most 333 Mpps. At line rate
the buffer manager writes and reads 2 x 294 = 588 M cells/s each way, out of
1,000 M slots per second (one write and one read per core cycle).

The requirements size the slice for 65-byte packets only. Measured in the
bench's workload run with queues spread evenly (run r21), the slice carries
line rate, counting 20 bytes of preamble and gap per packet, from 31 bytes
up: 203.8 Gb/s at 31 bytes, 207.8 at 32, 239.9 at 40, and at least 200 Gb/s
at every size from 31 to 160 bytes and at 192, 256, 512, 1,000, 1,500, 4,000
and 9,600 bytes. Packets of one cell pass at one every two core cycles
(500 Mpps), so 30 bytes give 199.8 Gb/s and 20 bytes 160.7.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - cells
     - 16,384 of 64 bytes (1 MiB), address {bank[3:0], row[9:0]}
   * - cells for data
     - 16,128 (256 cells are held as queue sentinels)
   * - queues
     - 256, queue id {destination[5:0], class[1:0]}
   * - destinations
     - 64, sixteen per port, port = destination[5:4]
   * - banks
     - 16, row cycle tRC of 2 to 8 core cycles
   * - packet length
     - 1 to 9,600 bytes, so at most 150 cells
   * - port FIFO
     - FIFO_DEPTH cells, stored and counted as 2 x FIFO_DEPTH beats of 256 bits

Port FIFO depth
---------------

A port drains a full cell, two beats, every 8 ns. A cell of 32 bytes or less
takes one beat of FIFO space, because its byte count is known when its read is
issued. The loop from a beat slot freed by the framer to the next beat that the
framer can read is 12 ns of MC latency plus about 13 ns of pointer
synchronizers, space return, read issue, read path and FIFO write. We budget it
at 28 ns at most.

With N beat slots and a drain time d per beat, N beats go round the loop every
loop + d, so the port runs at N x d / (loop + d) of its rate, and at full rate
while N >= loop / d + 1.

* Full cells drain at d = 4 ns, so they need 28 / 4 + 1 = 8 slots, which is
  FIFO_DEPTH = 4.
* The 65-byte mix sends three beats in 13 lane cycles (10.4 ns), so d = 3.47 ns.
  With the expected 25 ns loop it needs 25 / 3.47 + 1 = 8.2, so 9 slots, and 8
  slots still give 8 x 3.47 / (25 + 3.47) = 97% of port rate. At the 28 ns
  bound 8 slots give 88%.
* Line rate asks 245 / 4 = 61 Gb/s of each 80 Gb/s port, which is 76%.

FIFO_DEPTH is the sizing parameter of the partition, with a range of 4 to 7,
and takes the value that brings the partition nearest the 21,000 instances
estimated in the requirements. The first synthesis of the partition, with a
placeholder for the credit receiver, gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - FIFO_DEPTH
     - beat slots
     - instances
   * - 4
     - 8
     - 7,387
   * - 5
     - 10
     - 8,345
   * - 6
     - 12
     - 9,072
   * - 7
     - 14
     - 9,849

Every depth is well below the estimate, so FIFO_DEPTH is 7. We neither pad
the partition nor cut function to bring it nearer. With 14 slots a port runs
at full rate while the loop stays within (14 - 1) x d, which is 13 x 4 = 52 ns
for full cells and 13 x 3.47 = 45 ns for the 65-byte mix, well above the
28 ns bound.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - unit
     - level
     - job
   * - ``tm_segmenter``
     - top
     - cuts packets into cells, admission, discard after a core reset
   * - ``tm_buffer_manager``
     - top
     - link RAM, head and tail tables, sixteen free lists, link RAM
       initialization, dequeue pipeline
   * - ``tm_bank_scheduler``
     - top
     - row cycle of the banks, read issue from the ready queues, bank of each
       write
   * - ``tm_dequeue_scheduler``
     - top
     - one scheduler per port over its 64 queues, credit reservations, FIFO
       space, port flush and partial-packet skipping
   * - ``tm_read_path``
     - top
     - read data from the north edge to the four port links
   * - ``tm_apb_regs``
     - top
     - registers in the core domain behind an APB request and acknowledge
       bridge
   * - ``tm_port_fifo``
     - port
     - core to transmit crossing in beats of 256 bits
   * - ``tm_framer``
     - port
     - header, payload and CRC-32, last cell trimmed to its length
   * - ``tm_lane_tx``
     - port
     - four lanes with frame marker and parity, forwarded lane clocks
   * - ``tm_credit_rx``
     - port
     - receive lane, credit messages into the core domain, limits and frames
       taken per destination

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated
only through the wrappers ``tm_link_sram``, ``tm_queue_regfile``,
``tm_clock_gate``, ``tm_sync`` and ``tm_reset_sync``. All sizes that both levels
must agree on are in the package ``tm_pkg``, and ``tm_port`` is instantiated
without parameter overrides.

Segmenter
=========

The segmenter takes two NP beats per full cell and hands the buffer manager one
cell at a time with its queue, byte count (1 to 64), start and end of packet.
A packet of L bytes makes ceil(L / 64) cells, and its last cell holds the
remaining bytes. The queue id is sampled on the first beat.

At the first beat of a packet the segmenter compares with 150, the cell count
of the longest packet, the buffer manager's free cells less the entries of its
own cell ring in use. Those entries hold cells of earlier packets that the
buffer manager has not taken yet (up to three), and both counts change on the
edge after it takes one. Below 150 the whole packet is accepted from the NP
and discarded, and counted as dropped. An admitted packet therefore always
finds cells for all of its data.

After a core reset the segmenter holds ``np_tready`` low until the link RAM is
initialized. It then discards beats up to and including the first one with
``np_tlast``, because it cannot tell whether the NP is in the middle of a
packet that the reset cut. That is either the tail of the cut packet or, if
the NP was between packets, one whole packet. Either way it is counted as one
dropped packet.

Buffer manager
==============

Link entries and sentinels
--------------------------

The eight ``fakeram7_2048x39`` macros hold one link entry per cell. Macro m
holds banks m and m + 8, and the entry of bank b and row r sits in macro b[2:0]
at word {b[3], r}.

Each queue keeps a sentinel cell at its head. The head table points at the
last cell already sent, and that cell's entry describes the next cell to send.
Because an entry describes its successor, an enqueue writes one complete entry
(at the old tail) and a dequeue reads one (at the sentinel). A read that finds
valid low means the queue is empty. Each queue holds one sentinel, so 256 cells
are always in use.

.. list-table:: Link entry, 39 bits
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [13:0]
     - next cell
   * - [20:14]
     - byte count of the next cell, 1 to 64
   * - [21]
     - start of packet of the next cell
   * - [22]
     - end of packet of the next cell
   * - [23]
     - valid
   * - [24]
     - even parity over bits [23:0]
   * - [38:25]
     - zero

Parity is checked on each dequeue read and a mismatch is counted in
PARITY_ERRORS. The entry is used as read, since a broken next pointer cannot be
repaired locally.

The two ``fakeregfile_64x64`` macros are the head table (H) and the tail table
(T), four queues of 16 bits per row. Queue q sits in row q[7:2] at bits
16 x q[1:0] + 15 down to 16 x q[1:0], with the cell pointer in the low 14 bits,
and is written with the bit mask. Enqueue uses only T and dequeue only H, so
each table sees at most one read and one write per cycle.

Link RAM accesses per cycle
---------------------------

At full rate the link RAM sees four accesses per cycle on eight single-port
macros.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - access
     - address
     - timing
   * - dequeue read of the sentinel
     - fixed by the queue
     - must go in its cycle (D3)
   * - enqueue write of the old tail
     - fixed by the queue
     - one-entry write buffer, bypassed to reads of the same word
   * - free push
     - freed sentinel
     - deferred into an idle macro slot
   * - free pop
     - bank chosen by the bank scheduler
     - next pointer prefetched per bank

Each macro serves one access per cycle, in this order: the dequeue read, the
write buffer, the enqueue write, a free push and a free-pointer prefetch.
An enqueue write that finds its macro taken goes into the write buffer, and a
dequeue read of the same word in a later cycle returns the buffered entry. If
the buffer is still full, the enqueue stalls with the tail it has already
resolved, and the buffer manager takes no new cell until it completes.

The bypass from the write buffer is not needed for correctness. Until its link
write lands, a tail's entry has valid low, so a read that misses the buffered
entry finds the queue empty and a later pick finds the cell. We keep the
bypass because it saves that wasted pick.

Enqueue has two stages. E0 reads T for the cell's queue, and E1 writes the old
tail's link entry (next cell, byte count, start, end, valid 1). T is written
with the new tail when E1 completes, so a stalled E1 leaves it unchanged. A
one-entry register holds the last T write, and E1 takes the tail from it when
the queue matches, because T returns old data when one queue is enqueued in
consecutive cycles.

Free lists
----------

Free cells form sixteen LIFO lists, one per bank, threaded through the link
RAM. Their heads, prefetched next pointers and counts are in flops, and
FREE_CELLS is the sum of the counts. To keep the adder off the critical
path, FREE_CELLS takes in pushes two cycles late, which only makes admission
slightly stricter. A pop takes the head, moves the
prefetched pointer up, and reads the new head's entry to prefetch the next one.
A bank is not popped while its prefetch is pending, so one bank pops at most
every third cycle, and the bank scheduler spreads writes over the sixteen banks.
A freed sentinel waits in a one-entry push slot of its bank until its entry
write (valid low, the old head as next cell) finds an idle macro slot. No
prefetch read of that bank is issued while the slot is full. A popped cell
therefore arrives at the tail of its queue with valid low.

A sentinel is pushed only when the read of its successor is issued to the MC,
or when its successor leaves the ready queue as a drop entry. A read or drop
entry waits while the push slot of its sentinel's bank is full. The sentinel's
own read came earlier, because a port issues its reads in order, and the MC
performs accesses to one address in issue order. A cell is therefore not
rewritten before its read has been issued.

After a core reset the buffer manager writes all link entries with valid low,
threads the free lists and sets H and T of each queue to its initial sentinel.
All eight macros are written in parallel, 2,048 words each, and ``np_tready``
rises on the 2,051st core edge after ``core_rst_n`` rises (the 2,052nd if the
synchronizer misses the first). STATUS.init_done is set at the end.

Dequeue pipeline
================

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - D0
     - each port scheduler proposes one queue and an arbiter picks one port
   * - D1
     - read H for the queue
   * - D2
     - sentinel address from H or the bypass registers, registered at the
       macros
   * - D3
     - link RAM read of the sentinel
   * - D4
     - bank select and head update (the entry's parity is checked a cycle
       later, because it only feeds the PARITY_ERRORS statistic)
   * - D5
     - pass or drop decision and H write, and the cell with the sentinel it
       replaces goes to its port's ready queue

The link loop runs from the macro read in D3 through bank select and head
update in D4 back to the macro address in D2 of a later pick. It is two cycles
long, so one queue dequeues at most every other cycle, and D0 never picks the
queue that it picked in the previous cycle. Whether a cell is passed to its
port or dropped depends on the port's flush state, and is decided in D5 from
registered D4 results, away from the link loop.

H is read in D1 with its data in D2, and written from a register in D5. A
queue picked again two, three or four cycles later would therefore read a
stale head. D2 compares its queue with the head that D4 produces in the same
cycle, then with the registered head writes of D5 and D6, newest first, and
the first match replaces the value read from H. Only real head updates enter
these registers. A pick that found the queue empty, or a cancelled skip pick,
writes nothing. H and T return the old data on a read during a write of the
same row, and the project's models of the macros behave that way.

A pick that finds valid low at D4 produces no cell and releases its credit
reservation at once. This happens when an enqueue and a dequeue of one queue
meet and the link write comes after the link read. The cell stays in the queue
and is found by a later pick.

.. list-table:: Cycles of one cell, picked in cycle y and read in cycle t
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycle
   * - pick (D0)
     - y
   * - bank select and head update (D4)
     - y + 4
   * - decision, ready-queue entry and H write (D5)
     - y + 5
   * - ``credit_take`` at the port
     - y + 6
   * - ``credit_level`` shows the take
     - y + 8
   * - reservation released and the scheduler's copy of the level updated
     - y + 9
   * - read issue decided
     - t, at y + 6 or later
   * - ``mc_rd_valid``
     - t + 1
   * - ``mc_rd_resp_valid``
     - t + 13
   * - beat 0 on the port's link
     - t + 16

Ready queues and read issue
---------------------------

Each port has a ready queue of at most four entries. A port is not picked while
its ready queue plus its picks in D1 to D5 would exceed four. In each cycle the
bank scheduler issues at most one MC read or drop. It takes among the four
ready-queue heads, in round robin, a drop entry or a read whose bank is idle,
whose port has FIFO space for the cell's beats and whose port had no read in
the previous cycle. A port link carries a cell in two cycles, so reads for one
port in consecutive cycles would overrun it. Cells of one queue stay in order
because a queue belongs to one port and each ready queue is in order.

The bank for the segmenter's write is chosen a cycle ahead. Each cycle the bank
scheduler registers two candidates among the banks that will be idle and have
a cell to pop, one found upwards and one downwards from the bank of the last
write. In the next cycle the write takes the first candidate unless the
previous cycle's read went to its bank, else the second. If neither can be
used, no cell is taken in that cycle. A read never goes to the bank of the
write accepted in the same cycle, so a read and a write never share a bank. A
bank accessed in cycle t is accessed again in cycle t + tRC at the earliest,
by a read or a write. tRC comes from CONTROL.trc.

Drop entries (from a port flush or a skip pick) issue no read. They leave the
ready queue in order and push their replaced sentinels.

The bank scheduler counts the outstanding reads of each port, which the port
flush waits for. The count stops at zero instead of wrapping, because
responses to reads issued before a core reset can still arrive after it.

Dequeue scheduler
=================

Each port has a scheduler over its 64 queues. A queue is a candidate while its
pending bit is set, its port's bit in CONTROL.port_enable is 1, its port is in
the UP flush state and its destination is eligible. Strict priority runs by
class (class 3 highest), then round robin over the sixteen destinations within
the class. Each port's proposal is worked out a cycle ahead from registers,
and a round-robin arbiter picks one port per cycle among those with a
proposal. The queue picked in the previous cycle is excluded.

The pending bit of a queue is set by each enqueue and cleared by a pick that
finds the queue empty, unless an enqueue to the queue was seen in that cycle or
the one before. D0 therefore picks only queues that may hold cells, and
emptying a queue costs one wasted pick.

Credits
-------

Credits are cumulative. For each destination the fabric sends a credit limit,
the number of frames it has room for since the session began, modulo 4,096,
and repeats it at least every microsecond. The port counts the frames taken
for each destination in the session. The credit is limit minus taken, modulo
4,096, and read as 0 when it is 2,048 or more. A lost or repeated message
therefore loses nothing. The port exports a two-bit level per destination (the
credit saturated at 3).

The scheduler reserves a credit at each pick that is not a skip pick. For each
destination it counts picks in flight, and a destination is eligible only
while its level exceeds that count. A cell passed to the port in D5 sends
``credit_take`` with its destination in the next cycle. The port shows the take
in ``credit_level`` two cycles after that, and the scheduler registers the
level once more. The reservation is therefore held in a three-stage delay line
after D5 and released at the end of the fourth cycle after D4 (K = 4), so the
lower count and the lower level take effect in the same cycle. A pick whose
cell is dropped, that found the queue empty or that was cancelled releases its
reservation at once.

FIFO space
----------

FIFO space is counted at the top in beats, one counter per port, starting at
2 x FIFO_DEPTH. A read issue subtracts the cell's beats (one for 32 bytes or
less, else two), and each ``link_free`` pulse adds one. ``link_ready`` is not
used for flow control.

Read path
=========

Read data is registered within 100 um of its pins in the north band, again in
the central column, and then in each port's link register. The link register
sends beat 0. Beat 1 follows in the next cycle from one register shared by the
four ports, which holds the column's high half one cycle longer. This works
because the column carries at most one response per cycle. Responses are
routed by the port field of their tag. A response for a port that is not in
the UP flush state, or a beat offered while ``link_ready`` is low, is
discarded and the cell is counted in CELLS_DISCARDED_P. Beat 1 is sent only if
beat 0 reached the port. An assertion checks that two reads for one port never
come in consecutive cycles.

Port partition
==============

A cell arrives as one or two 256-bit beats with a 16-bit tag. ``tm_port_fifo``
stores beats with their tags, clock-gated by slot, with Gray pointers between
the core and transmit domains. ``tm_framer`` works in lane cycles of 8 bytes.
It sends the header ahead of the payload, computes the CRC over the header and
the real payload bytes, and ends the frame at the next lane-cycle boundary. It
frees each beat slot as soon as its bytes have been read, and the freed slots
return to the top as ``link_free`` pulses. It also sends the count frames and,
during link initialization, the init frames.

``tm_lane_tx`` registers each lane's 16 data bits, frame marker and parity next
to the lane's pins and forwards the lane clock (see Lane clocks).

``tm_credit_rx`` parses credit messages in the receive domain and passes them
into the core domain through an asynchronous FIFO of four entries. A message
takes four receive cycles at least (3.2 ns), so the core side keeps up. In the
core domain it holds the limit and the frames taken for each destination and
the registered levels, which show a take two cycles later. Its link
controller, ``tm_link_control``, decides which messages count, and the table
applies each decision one cycle later.

Link controller
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - behaviour
   * - DOWN
     - Entered on the port's core reset, whenever its transmit side is in
       reset, and from UP on a message of another session. The lanes are idle.
       Left for LEARN when the transmit side is out of reset and
       ``cfg_link_enable`` has been low since DOWN was entered and is now high.
   * - LEARN
     - Ignores messages for a quiet time after it is entered. The next
       well-formed message then sets the new session S to its session plus 1,
       where 15 is followed by 1, never by 0. The lanes are idle.
   * - INIT
     - The port sends init frames with S. A message with session S clears the
       limits and frames taken of every destination, is applied, and moves the
       link to UP. Other messages are ignored.
   * - UP
     - ``stat_link_up`` is 1. Data and count frames are sent. A message with
       session S updates the limit of its destination. A well-formed message
       with another session moves the link to DOWN and flushes the data FIFO
       on both sides, as a transmit reset does.

Session numbers keep a limit of an earlier session from being read as a fresh
grant after a restart. The session and an init request cross into the transmit
domain through synchronizers, and S is held while the request is high.

A fabric starts in session 0 after its own reset. Because the port never
chooses session 0, the first message after a fabric reset always differs from
S, and in UP that takes the link down. The fabric has forgotten the frames
taken before its reset and will never return their credit, so the link has to
start again from zero. The cells still in the port's FIFO were counted as
taken in the old session and are discarded with it. The top sees
``stat_link_up`` fall and flushes the port as after a transmit reset.

The quiet time of LEARN keeps frames of an earlier session from being counted
in the new one. Every entry into DOWN resets the transmit side, so the lanes
are idle before LEARN is entered, but frames sent earlier may still be on their
way to the fabric, and messages that do not yet reflect them may be on their
way back. The interface document requires the fabric to reflect a frame in
every message that reaches the block's pins 200 ns or more after the frame
left them. The port's own receive path takes at most five receive cycles and
four core cycles (8 ns) from the pins to the link controller. We use a quiet
time of 256 core cycles (256 ns), which leaves 256 - 8 - 200 = 48 ns in hand.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - macro
     - count
     - use
   * - ``fakeram7_2048x39``
     - 8
     - link RAM, wrapped as one ``tm_link_sram`` (instances ``u_bank0`` to
       ``u_bank7``), single port, read data registered in the macro
   * - ``fakeregfile_64x64``
     - 2
     - head table ``u_head`` and tail table ``u_tail`` in ``tm_queue_regfile``,
       one read and one masked write port, both clocked by ``core_clk``

The simulation models of both macros are written by us (in ``macros/``).
They have the pins of the kit's LEF views, a plain write and registered read
data. The kit's behavioural model of the RAM ORs new data into the old word,
and its model of the register file has the ports of a single-port memory, so
neither is used. A register-file read during a write of the same row returns
the old data.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 25 10 15 20 30

   * - clock
     - period
     - setup uncertainty
     - source
     - domain
   * - ``core_clk``
     - 1.0 ns
     - 30 ps
     - chip PLL
     - top and the core side of each port
   * - ``fab_tx_clk_P``
     - 0.8 ns
     - 25 ps
     - fabric-interface PLL, one per port
     - port P transmit
   * - ``fab_rx_clk_P``
     - 0.8 ns
     - 25 ps
     - forwarded by the fabric chiplet
     - port P receive
   * - ``apb_clk``
     - 10 ns
     - 300 ps
     - system
     - APB bridge at the top
   * - ``fab_tx_lane_clk_P[L]``
     - 0.8 ns
     - 10 ps
     - generated from ``fab_tx_clk_P`` on the output pin
     - forwarded lane clock

The four input clocks are asynchronous to each other, and hold uncertainty is
10 ps for all of them. Only ``tm_sync`` samples a signal of another domain.

The lane clocks take 10 ps of setup uncertainty where their source takes 25 ps.
The 25 ps of ``fab_tx_clk_P`` cover the fabric PLL's period jitter between one
edge and the next. A lane output is checked against the same edge that
launched it (see Lane clocks), so that jitter moves data and lane clock
together and cancels. The 10 ps are kept for supply noise and crosstalk, which
reach the two paths apart.

Partition port budgets
----------------------

The partition is timed alone, so its core-side ports share the 1,000 ps core
period with the top. Each budget counts from the mean clock arrival at the
partition's registers, and is derived from the top's registers in the
distribution band that launch or capture the port. The same registers, clock
tree and wires serve ``shift``, so both modes take the same core-side budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - ports
     - budget in ``func`` and ``shift``
     - reason
   * - ``link_valid``, ``link_data``, ``link_last``, ``link_tag``,
       ``credit_take``, ``credit_take_dest``, ``cfg_link_enable``
     - arrive 25 ps to 350 ps after the mean clock
     - Launched by the top's link registers. The partition keeps
       1,000 - 350 - 30 = 620 ps to its first register.
   * - ``link_ready``, ``link_free``, ``credit_level``, ``stat_*``
     - valid 600 ps before the next edge, held 30 ps after this one
     - The partition drives them from registers (``link_ready`` and
       ``stat_link_up`` through one gate), which fits in 1,000 - 600 - 30 =
       370 ps. The top's first registers on them sit in the band, with
       600 ps for the wire and the logic in front of them.
   * - ``scan_in``, ``scan_out``, ``core_rst_n``
     - 300 ps in ``func``, 0 to 3 ns in ``shift``
     - The chains and the raw reset run on wires from the top's own pins, so
       in ``shift`` they keep the pins' budget. In ``func`` ``scan_en`` is
       held at 0, ``scan_in`` is static and nothing uses ``scan_out``.

The earliest input comes from a register of the top in the band. In the
netlist these are RVT scan flops (``SDFHx1`` to ``SDFHx3``), whose clock-to-QN
at FF is at least 33.3 ps in the kit's tables, 31.6 ps with the early derate.
At FF the top's registers were clocked at most 5.6 ps before a partition's
mean (195.6 ps against 201.2 ps for ``u_port1``). That gives 26.0 ps with no
cell behind the flop, which the budget rounds down to 25 ps. Hold inside a
block timed alone reads 4 to 6 ps better than in the flat design, so the
partition's own hold repair keeps a margin of 5 ps over the budget. The flat
design on the layout of run r09 gave 61.2 ps as the earliest ``link_data``
arrival at FF, in both modes. With a minimum of 0 ps, hold repair had put 587 of the
partition's 602 hold buffers behind ``link_data`` to stand in for that delay.

The latest input at SS, on the same layout, came 314.8 ps after the mean.
It is the link register of ``link_data[102]`` for ``u_port0``, clocked 16 ps
after the partition's registers, followed by an inverter and two small
repeaters on about 50 um of wire across the band, which the top's repair left
small because the path has 700 ps of slack at FF. The maximum of 350 ps keeps
35 ps over it. The outputs' minimum of -30 ps asks the partition to hold them
30 ps past the mean, which its registers do by their clock-to-output alone,
and lets the top's capturing registers be clocked up to about 25 ps after the
partition's mean at FF, after their hold time and the hold uncertainty.

These budgets rest on the clock offsets between the levels that one layout
showed, and no budget of the top holds those offsets. What guarantees the flat
design is that the top is timed through the partition's view, whose arcs at
the link pins carry the partition's own setup and hold requirements, and that
the flat-timing script times both layouts together at SS and FF in both
modes. A top register clocked earlier or later than the derivation assumes
shows up in those checks and is repaired at the top.

Input hold at the top
---------------------

The memory controller's read response (``mc_rd_resp_*``) and the NP stream
(``np_*``) may change 0 ps after the mean clock arrival at the top's
registers, and the APB inputs 0 ps after that of ``apb_clk``. These minimum
budgets are what the block promises the chip, and they stay. At the register
that captures such an input, hold reads

    port driver + wire + cells >= capture clock - reference + hold time + uncertainty + flow margin

The reference is the register that sign-off's ``at_mean_arrival`` picks near
the mean, taken with the early derate, and the capture register's clock is
taken with the late one. On the layout of release 1.1 the worst bit of each
group gave these terms at FF (run r16, sign-off's parasitics, ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - term
     - ``mc_rd_resp``
     - ``np``
     - ``scan_in``
   * - reference arrival, early
     - 232.7
     - 232.7
     - 232.7
   * - capture clock, late
     - 271.7
     - 272.5
     - 269.9
   * - hold time
     - 6.6
     - 6.2
     - 3.8
   * - uncertainty and flow margin
     - 10 + 10
     - 10 + 10
     - 10 + 10
   * - port driver and wire
     - 0.6
     - 0.5
     - 5.6
   * - port buffer and repeaters
     - 11.9
     - 11.7
     - 0.0
   * - hold buffers and their wires
     - 61.6 (4 cells)
     - 78.8 (5 cells)
     - 69.6 (5 cells)
   * - slack without the hold buffers
     - -43.2
     - -43.8
     - -45.4

Of the 39 ps between reference and capture clock, 25 ps are the two 5%
derates on insertion delays of 245 ps and 259 ps, which no credit removes because
the reference is not on the capture register's clock path. The other 14 ps
are the capture register's own place in the tree, at its late end. The
registers already sit at their pins (at the median the MC capture registers
are 3 um below the north edge and the NP registers 2 um inside the west
edge), so the wire adds nothing. With the hold time, the uncertainty and the
margin about 65 ps must be in the path, and the port buffer and a repeater
bring 12 of them. At SS the clock term is
57 ps, since the derates act on about 395 ps, but every cell is twice as
slow, so FF sets the number of cells. The same cells lie on the setup path at
SS, where the 650 ps budget of the MC inputs leaves 1,000 - 650 - 30 - 56 - 20
= 244 ps for the path. In release 1.1 the worst setup slack at SS was 28.6 ps,
on ``mc_rd_resp_data[422]`` behind six hold buffers.

Release 1.1 repaired this with 4,796 BUFx2 and BUFx4 cells of 401.5 um2, 5.5%
of the top's standard-cell area and 0.94 mW (3.8%) of its standard-cell power
in sign-off's power check. Of them 3,585 serve the MC and NP inputs, 534 the
minimum budgets of the outputs (``mc_wr_*``), 668 paths between the top's own
registers and 9 the scan and test pins. The tree stage inserted 3,661 and the
repair on global routes 1,135.

Release 1.2 keeps the budgets, the derates and the uncertainties, and changes
the repair.

* The top's hold repair uses the kit's delay cells. HB1xp67 to HB4xp67 (RVT)
  give 252 to 369 ps of hold delay per um2 at FF, against 191 to 197 ps for
  BUFx2 and BUFx4 (10 ps input slew and 0.7 fF load). Their SS delay is 2.0
  to 2.2 times the FF one, against 1.8 to 2.0 for the buffers, so each
  picosecond of hold costs about 10% more setup at SS, which the 28.6 ps of
  the MC inputs can pay.
* The top's cell list frees every size below x1 and the x1p5 sizes (table
  below). Setup and area repair then also reach the small logic cells.
* The flow's hold margin comes from the gap between the flow's timing and
  sign-off's (run r16). Over the register and macro ends within 20 ps of
  hold at FF on the layout of release 1.1, the flow's global-route estimate
  read at most
  4.9 ps better than sign-off's extraction for 99% of them (median 0.2 ps,
  worst 17.2 ps), and the flow's own extraction at most 2.8 ps better. So the
  tree and global-route stages repair hold to 5 ps, and the ECO stage repairs
  every end below 3 ps on the flow's extraction, which covers the rest.
* The global-route stage repairs setup before hold. With the small cells the
  dequeue logic read up to 6 ps short of setup at SS there (run r17), where
  the stage had repaired only hold.

With these the top's hold cells came to 2,388 and 177.8 um2 (run r17), 44% of
release 1.1's.

An early clock branch for the capture registers was built once and not
kept (run r17). Each leaf buffer that clocked capture registers got a twin
fed one stage higher in the tree, which moved the 818 MC and NP capture
registers about 19 ps ahead at FF. The MC inputs then needed 10.5 um2 less,
but the NP inputs 2.3 um2 more, and the MC capture registers feed
``column_data`` with no logic between, so the early launch fell on those
ends. The hold buffers came to 172.9 um2 against 182.0 um2 without the
branch, 2% of the release 1.1 area, while the worst setup at SS fell from 28.1
to 18.3 ps. That is too little for a branch outside the tree builder, which
every later layout would have to keep in step with the tree. The derates,
which are most of the clock term, act on an early branch as on any other.

.. list-table:: Cells that the flow leaves out
   :header-rows: 1
   :widths: 25 45 30

   * - pattern
     - reason
     - level
   * - ``DFFHQx4_*``
     - no scan twin, and every flop is swapped for its scan twin
     - both
   * - ``DFFL*``, ``SDFL*``
     - capture on the falling edge, which the design never uses
     - both
   * - ``ICG*``
     - clock gates come only from the RTL's wrapper, never from repair
     - both
   * - ``DHL*``, ``DLL*``
     - latches, of which the design has none
     - both
   * - ``*xp*``, ``*x1p*``
     - the partition was built with them left out in release 1.1 and keeps
       its layout
     - partition only

The cells freed at the top were checked by the router (no violations and no
antenna faults) and by sign-off's slew, capacitance and pulse-width items on
the routed top (run r17). Synthesis keeps its own list, so the top's netlist
is that of release 1.1.

Resets
------

Each domain has an active-low reset pin (``core_rst_n``, ``apb_rst_n``,
``fab_tx_rst_n_P``, ``fab_rx_rst_n_P``). Each level that uses a reset passes
it through its own ``tm_reset_sync``, which asserts at once and releases after
two clock edges. All other registers that are reset take a synchronous reset
from the synchronized one, because the ASAP7 scan flop has no asynchronous reset. A
ready or accept output (``np_tready``, ``apb_pready``, ``link_ready``) is gated
directly by its domain's synchronized reset, so no transfer is accepted while
the logic behind it is in reset. Each unit of the top takes its reset from a
register of its own, one cycle after the synchronizer, to keep the reset's
fan-out off the critical paths.

The test-mode bypass of each synchronizer is built from an inverter and an
AND-OR cell of the kit, which synthesis keeps as they are. Left to synthesis,
the bypass was folded into the logic behind it, where holding ``test_mode`` at
0 no longer cut the raw reset off, and timing and the crossings check followed
the raw reset into thousands of registers. With the kept cells the raw reset
reaches only the synchronizer's two flops and the bypass cell, whose input the
case analysis disables.

Each asynchronous FIFO (a port's data FIFO from core to transmit, its credit
FIFO from receive to core, and the APB bridge) is reset on both sides whenever
either side's domain is in reset. A side's FIFO reset is its own reset or the
other side's reset seen through a synchronizer, and it is released only after
the other side has come out of reset and that has been seen through the
synchronizer. The two pointers therefore never disagree. Without this, a core
reset that sets the write pointer to 0 while the transmit side holds 5 would
make the transmit side see entries that were never written and send stale
frames.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - core
     - Clears the queues, the free lists, the schedulers, the registers and
       the statistics, and initializes the link RAM with ``np_tready`` low.
       The link of each port goes DOWN and its data and credit FIFOs are reset on
       both sides. Responses to reads issued before the reset are discarded.
       The first NP packet or packet tail after it is discarded.
   * - APB
     - Aborts the access in flight and resets the core side of the bridge as
       well, so a write in flight may or may not take effect. Register values
       are kept.
   * - port P transmit
     - The lanes of P go idle and its data FIFO is flushed. The link goes DOWN
       and the top flushes P (see Port flush). Other ports carry on.
   * - port P receive
     - Resets the receive parser and the credit FIFO only. Limits and frames
       taken stay in the core domain, and the link state is kept. After the
       reset the lane is ignored until ``fab_rx_valid`` has been seen low, and
       the fabric's next message for each destination brings its limit up to
       date.

Port flush at the top
---------------------

The top keeps three states per port.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - behaviour
   * - UP
     - ``cfg_link_enable`` is 1 and the port is scheduled. A fall of
       ``stat_link_up`` moves it to FLUSH.
   * - FLUSH
     - ``cfg_link_enable`` is 0 and the port is not picked. Its cells in the
       dequeue pipeline and its ready queue become drop entries, which push
       their replaced sentinels with no MC read. Its read responses are
       discarded and counted. When the pipeline and the ready queue hold none
       of its cells, no read of it is outstanding and no take of it is still
       in the reservation delay line, its FIFO space counter is set to
       2 x FIFO_DEPTH and the state moves to READY.
   * - READY
     - ``cfg_link_enable`` is 1 and the port is not picked. A rise of
       ``stat_link_up`` moves it to UP.

After a core reset all ports start in FLUSH until the link RAM is
initialized. Because the link controller waits for ``cfg_link_enable`` low and
then high, a link comes up only after the top has flushed its port.

Partial packets
---------------

A link restart cuts the packets that were being sent. The fabric drops its
partial packets on the init frame, and the top makes each queue of the port
restart at a packet boundary. It keeps two bits per queue, open and skip.

* A cell passed to the port in D5 sets open to the inverse of its end of
  packet.
* When the port's link goes down, each queue of the port ORs open into skip
  and clears open. A skip that is still pending from an earlier restart is
  kept (see Model-check results). A cell dropped in D5 while the port is down
  sets skip to the inverse of its end of packet.
* While skip is set and the port is UP, the queue can be picked without credit
  or FIFO space and without a reservation (a skip pick). The head advances at
  D4, the cell is dropped in D5 (a drop entry enters the ready queue), and skip
  is cleared when the cell ends its packet. A skip pick that finds skip already
  cleared by an earlier pick is cancelled at D4 with no head update.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` all clocks run at 100 MHz,
each from its pin, and ``scan_en`` and ``test_mode`` are 1. ``test_mode`` makes
the reset synchronizers pass their reset pins through and opens the clock
gates. Port timing in ``shift`` is 3 ns in and out.

The flow swaps every flop for its scan twin and stitches one chain for each
clock of the partition (three). The top has three core_clk chains and one
apb_clk chain of its own, beside the partitions' twelve, sixteen in all.
Chains follow a serpentine over the placed flops, and the
flops behind one clock gate stay together. A link between two gated branches
meets their skew, so at FF in shift mode nearly every such link needed a hold
buffer, while links inside a branch needed none. No chain ends on a
synchronizer's first stage.

Floorplan
=========

The figures below are a first estimate, to be fixed from the first synthesis.
The die is about 290 um wide and 300 um tall.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - place
   * - port partitions
     - four, R0, about 60 x 87 um each, abutting the south edge with 10 um
       channels between them (4 x 60 + 3 x 10 = 270 um), ``u_port0`` in the
       west. The top's cell rows start one row (0.27 um) above the south
       edge, because a row on the edge has its rail and the straps that end
       on it 9 to 23 nm outside the die, in the die-to-die I/O column
   * - distribution band
     - about 20 um above the partitions, with the link registers. The band is
       the only horizontal path past the partitions and carries the read
       data to all four, so global placement holds the band and the channels
       between the partitions to 25% cell density, and the rest of the
       scheduler logic sits in the central column
   * - link macros
     - one row of eight (20.3 x 166.6 um each) in four facing pairs whose pin
       edges share a channel, with a 40 um central column for the dequeue
       pipeline, H, T, the free lists and the bank scheduler
   * - north band
     - MC read capture and write output registers, segmenter in the north-west
       corner
   * - APB
     - north-east corner

Pins follow the data. The MC capture registers are moved under their pins
in the top rows of the north band, and most NP beat registers stand within a
few um of the west edge, so the hold cells in front of them lie between pin
and register (see Input hold at the top).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - side
     - pins
   * - north
     - MC write ports on the west half, MC read data in the middle,
       ``core_clk`` in the middle
   * - west
     - NP stream, upper part, with the handshake pins at the top beside the
       segmenter
   * - east
     - APB, scan, ``test_mode``, ``apb_rst_n`` and the fabric resets, upper
       part
   * - south
     - fabric lanes, lane clocks, receive lanes and fabric clocks, at each
       partition's pins, and ``core_rst_n`` in the channel between
       ``u_port0`` and ``u_port1``, from where the raw reset reaches all four
       partitions within its bound (934 ps from the north edge did not)

Partitions route on M1 to M6 at 58% utilization, the top on M1 to M7, and M8
and M9 carry power. The top is fed from a 50 um bump grid on M9, which the IR
check takes as its sources. The read data crosses about 200 um from the north
edge to the partitions after 650 ps of its period are spent outside, which is
why it is registered twice on the way.

The fabric pins of the top meet the partitions' pins directly, and each is
buffered inside the partition. The sign-off port-buffer rule reads a partition
as a black box, so at the top it cannot see those buffers. That item stays
listed, with the partition's port-buffer check standing in for it.

Clock budget
------------

The core clock enters in the middle of the north edge and must reach all
registers with at most 600 ps of insertion delay and 100 ps of skew. Each level
is timed on its own registers, so we split the budget by level at SS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - insertion
     - skew
   * - pin to a partition's clock pin
     - 330 ps
     - 50 ps
   * - inside the partition
     - 250 ps
     - 50 ps
   * - flat, across both levels
     - 600 ps
     - 100 ps

The top's own registers are balanced to the partitions' sinks. The flat-timing
script checks the whole. ``fab_tx_clk`` enters at the partition's pins and is
held to 350 ps of insertion and 80 ps of skew. ``fab_rx_clk`` has at most
150 ps of insertion.

Lane clocks
-----------

Each lane's data must leave within 25 ps of its forwarded clock at the pins,
at SS and FF. Each lane's flops and its clock gate hang on a leaf buffer of
their own, and the four leaves hang on one buffer beside the ``fab_tx_clk``
pin, ahead of the rest of the tree. The lane clock leaves through the gate and
a delay element that tracks a flop's clock-to-output delay, so clock and data
share the pin buffer and the leaf. The unshared part of either path must stay
near 90 ps. 5% OCV on each side costs 2 x 5% x 90 = 9 ps, 10 ps are kept as
margin, and the rest (6 ps) is left for the rise and fall difference of the
data. With RVT scan flops and two buffers the unshared part would be about
160 ps, and 16 ps of OCV plus the margin already exceed the window. So the lane
flops and port buffers are of a low threshold, no top-level buffer is added on
these pins, and the delay element is sized to the mean of the rising and
falling data delays. With LVT the routed window still came to within 1 ps of
its edge at SS, so the flow uses SLVT for the lane cells, which makes each
unshared path about 20 ps shorter (the setting ``lane_flavor`` of the
partition). For each lane, the flow also picks the inverter and port buffer
behind the data pins from a short list, for the widest window.

The constraints give each lane's outputs a multicycle of 0 for setup and -1
for hold. This is the only multicycle setting of the design, and it holds for
the following reason. The lane flops and the delay element take the same edge
of ``fab_tx_clk``, so the data launched on edge k leaves with the forwarded
copy of edge k, and the fabric captures it with that copy. By default the
timer would check setup against edge k+1, 800 ps later, and hold against edge
k. A setup multicycle of 0 moves the setup check to edge k, which would move
the hold check to edge k-1, and the hold multicycle of -1 brings it back to
edge k. Both checks then compare the data with the edge that it leaves with,
and the output delays of -25 ps (setup) and +25 ps (hold) state the window
exactly. The setup check is tighter than the default by a whole period and
the hold check equals it, so the settings cannot hide a miss. The lane-skew
script measures the same window from arrival times alone, without the
exception, at SS and FF.

The window is closed at the partition's pins, which are the top's pins. At the
top the partition's timing view folds each lane's clock path into its arcs,
and the top's 5% derate on each whole arc takes the shared part of that path
as unshared. The view writes no derate into its arcs (a view written with 20%
of derate or none has the same delays as one with 5%), and no view that the
flow writes carries a credit for the shared path. On the layout of run r09 the
worst lane bit's data arc was 171.0 ps and its clock arc 161.4 ps at SS, so
the derates cost 8.6 + 8.1 = 16.6 ps, where the partition alone gives back
14.3 ps for the 93 ps that both share. Timing the partition alone without
that credit gives -10.0 ps of setup and -10.5 ps of hold slack, against -11.3
and -11.7 ps in the top's sign-off, so the derate on shared delay explains all
of the miss but a 1.3 ps difference in the pin's edge rate.

Each picosecond of shared path costs 0.1 ps of the window through the view,
so the lane clocks now leave the tree ahead of its first stage, which made the
shared part two buffers (about 52 ps at SS) instead of three stages and a leaf
(93 ps). Three layouts were timed at the top through their views, on the
previous top layout:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - lane clock structure
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - tree of three stages and a leaf (run r09)
     - -13.2 / -13.7 ps
     - -5.4 / -6.7 ps
     - -0.9 / -2.4 ps
   * - leaves on the pin's own net
     - -9.2 / -9.1 ps
     - -1.4 / -3.1 ps
     - +2.5 / +0.3 ps
   * - one buffer at the pin for the leaves and the tree
     - -4.9 / -5.0 ps
     - +0.8 / -1.1 ps
     - +3.9 / +1.4 ps
   * - that buffer in place of the tree's root (kept)
     - -7.3 / -7.1 ps
     - -0.7 / -2.4 ps
     - +2.9 / +0.5 ps

With the leaves on the pin's net the pin carried 18.4 fF, and the edge of
77 ps that the top's port driver then gave stretches the view's data arcs by
more than its clock arcs. One buffer at the pin keeps that load off it. In the
third structure the rest of the tree hung one stage behind that buffer, its
registers' mean arrival moved 20 ps later, and the lane outputs missed their
hold in ``shift`` by 10.6 ps, because that budget counts from the mean. The
kept structure puts the buffer in the root's place, which gives back that
stage and leaves 3.4 ps of hold in ``shift`` at FF. The inverter and port
buffer behind each data pin are also chosen for the widest window, which
gained 0.4 ps.

The pin buffer drives the four lane leaves and the top level of the transmit
tree, whose branch count the tree builder sets anew in every layout: four in
release 1.2, five or six in the trial layouts of release 1.3. Each branch
slows the buffer's edge, and with it both lane arcs. From release 1.3 the
pin buffer is a BUFx16f (SLVT) instead of a BUFx12, which adds 1.1 fF to the
pin and keeps the lane arcs through the view at least as short as in release
1.2. Timed alone without the shared-path credit on the flow's own extraction
(the lane-arcs step of ``make lane-bound``), a trial
partition gave -5.8 / -6.0 ps (setup / hold at SS) with the BUFx12 and six
branches, and -4.7 / -4.6 ps with the BUFx16f, against -5.2 / -4.7 ps on the
layout of release 1.2.

Bound through the view
^^^^^^^^^^^^^^^^^^^^^^

Through the view, each side of the window loses 5% of the data arc plus 5% of
the clock arc, counted from the ``fab_tx_clk`` pin. Neither arc can be shorter
than the stage that launches and drives the pin, so the window has a bound
that no layout beats. On the layout of run r11 the worst lane bit at SS, with
the top's port driver on the clock pin and no credit for the shared path, has
these arcs (late delays, derate included):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - delay
     - path
   * - clock pin and pin buffer (BUFx12, SLVT)
     - 33.3 ps
     - shared
   * - lane leaf buffer (BUFx12, SLVT) and its net
     - 37.8 ps
     - shared
   * - scan flop (SDFHx4, SLVT), clock to QN
     - 47.0 ps
     - data
   * - inverter behind QN
     - 5.8 ps
     - data
   * - port buffer (BUFx3, SLVT) and pin
     - 22.8 ps
     - data
   * - whole lane clock arc through gate, two-cell delay element and port buffer
     - 125.7 ps (early)
     - clock

The script ``scripts/lane_bound.tcl`` (``make lane-bound``) searches the kit
for the shortest stage. It builds one port's four lanes from library cells
with the partition's 18 flops and one gate per lane and times them as the top
does through the view, with the derates, the 10 ps uncertainty and no credit.
It tries every pin buffer, leaf buffer (or none), port buffer and clock gate
of SLVT with every rising-edge flop of the kit that has no set or reset, the
scan flops SDFHx1 to SDFHx4 and the plain DFFHQNx1 to DFFHQNx3 and DFFHQx4,
23,040 stages in all, without the inverter (as if the lane registers stored
the inverted data). Each of these cells has an SLVT version. A higher
threshold only adds delay on the unshared paths, so stages of LVT or RVT
cells are not searched. A delay element in the clock moves setup
by 0.95 of its delay and hold by 1.05, so the best an ideal element can do is
added to each stage. The search runs twice, once with ideal wires and once
with the mean wire loads of the routed partition, which the fixed pins force
(11.1 fF behind the pin buffer and 2.4 fF on each leaf net, 12 um wide).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - best stage, worse side
     - SS
     - TT
     - FF
   * - ideal wires
     - 0.0 ps
     - +3.7 ps
     - +6.0 ps
   * - routed wire loads
     - -0.7 ps
     - +3.2 ps
     - +5.5 ps
   * - the stage in the layout, routed wire loads
     - -1.3 ps
     - +2.7 ps
     - +5.2 ps
   * - sign-off of the top, run r11
     - -6.0 / -5.5 ps
     - -1.5 / -1.2 ps
     - pass

The best stage at SS is an SDFHx4 flop, a BUFx6f port buffer and a BUFx12
leaf. The plain flops come within 0.4 to 1.3 ps of it at each corner and never
beat it. Even with ideal wires and an ideal element it only reaches the edge of
the window, and with the wire loads that the pins force it misses by 0.7 ps.
Wire resistance, the scan branch on each flop's output, a real delay element
and the spread between a lane's 18 bits all come on top. No stage of the
searched family passes through the view at SS with the routed wire loads, so
a new stage was not built. At TT the bound leaves about 3 ps, but a stage that passes only at TT
and FF would not close these checks.

The 10 ps between the partition alone (+4.0 ps of setup at SS) and the top
(-6.0 ps) are accounted for as follows. The credit for the shared path is
9.3 ps, not the 5.2 ps that 5% of a 52 ps path would give. The shared path is
about 58 ps at SS with the leaf's net, which makes 5.8 ps of derate. The other
3.6 ps come from the kit's input capacitance ranges: the timer takes the low
end of each pin's range for early delays and the high end for late ones, so
the pin buffer with its eight loads and the leaf with its 19 are 3.6 ps apart even without a
derate. The partition's view keeps both ends as separate arcs, and the top
takes each arc in full. A further 1.4 ps is the clock pin's edge, because the
view's constraints leave the port driver out while the top drives the pin
from its own BUFx4. Timing the partition alone without the credit and with
that driver gives -6.7 ps of setup and -6.0 ps of hold, against -6.0 and
-5.5 ps in the top's sign-off. The view's tables, read at the top's edge and
load, give back the last 0.7 and 0.5 ps. The same script writes the
partition's slow view with derates of 0, 5 and 20%, and all 11,972 values of
the lane pins' tables are equal in the three (a view with 2 fF more on a leaf
net differs by 1.5 ps, so the comparison does see a change). The view carries
no derate of its own, and no view that the flow writes can carry the credit.

On the layouts of release 1.3 (run r20) the pin buffer is a BUFx16f and the
transmit tree has more branches (see Lane clocks), and the figures move. The
best stage's bound is -0.8 ps at SS with the routed wire loads and 0.0 ps with
ideal wires, +3.1 and +3.7 ps at TT, and +5.5 and +6.0 ps at FF. The top's
sign-off reads -4.9 / -5.2 ps (setup / hold) at SS and +0.8 / -1.1 ps at TT,
and passes at FF. The partition timed alone without the credit and with the
top's driver gives -6.5 and -6.1 ps at SS, 1.6 and 0.9 ps below the top, so
the accounting above, made on the layout of run r11, no longer closes to a
tenth of a picosecond, and it was not redone. The lane pins' 14,292 table
values are still equal at 0, 5 and 20% derate, and a view with 2 fF on a leaf
net differs by up to 1.3 ps from one written with no load on that net.

The lane outputs through the view therefore stay open at SS and TT, as
'tool:' rows of the sign-off pending list. Sign-off times a level's block
only through its view, and the view cannot express the credit that the
partition's own timing and flat timing give. The reference for the window is
the partition's own lane window in its sign-off run, flat timing at SS and FF
across both levels, and the lane table, which ``make signoff`` all runs.

Power
-----

The static IR drop must stay within 3% per rail. The drops of the two levels
add, so the limit is shared out: 2.0% at the top and 1.0% inside the partition.

The macros' Liberty views carry made-up power figures. The flow gives sign-off
a run-time copy of each view without its power groups, and counts each
``fakeram7_2048x39`` at 6 mW and each ``fakeregfile_64x64`` at 1.5 mW, which is
8 x 6 + 2 x 1.5 = 51 mW in all.

SLVT cells make up at most 35% of the instances at each level.

Spare cells and metal revisions
===============================

A fix after tape-out should cost new metal masks only. Both levels therefore
carry spare cells, spread among their registers, and the ID register's
revision field is set in metal. An ECO release maps its logic change onto the
spares and changes only the layers above the cells, so the base layers of the
earlier release stay in use. Software reads the metal revision in ``ID[15:0]``.

Spare mix
---------

The mix follows the cells that synthesis used for each level's control logic.
``make spare-mix`` (``scripts/spare_mix.py``) walks back from the registers of
each control unit through the gates that feed them, counts the cells by
function and folds the functions into families. A group then takes each
family by its share, rounded by largest remainder, and within a family the
functions that the control logic uses most. The counts below come from the
release 1.3 netlists. The whole table by function and unit is in
``doc/spare_mix.txt``, which the same target writes.

.. list-table:: Control logic by family (synthesized netlists)
   :header-rows: 1
   :widths: 16 12 22 12 22

   * - family
     - top
     - most used at the top
     - partition
     - most used in the partition
   * - flop
     - 23.9%
     - DFFHQN (9,381)
     - 18.4%
     - DFFHQN (1,518)
   * - inverter
     - 24.5%
     - INV (9,615)
     - 16.5%
     - INV (1,356)
   * - and-or
     - 22.8%
     - AO32, AO21, AO332
     - 12.5%
     - AO32, AO21, AO332
   * - or-and
     - 10.5%
     - OA21, OAI22, OA211
     - 26.4%
     - OA332, OAI22, OA331
   * - and
     - 9.8%
     - AND2, AND3, AND4
     - 9.2%
     - AND5, NAND2, AND2
   * - or
     - 7.2%
     - NOR2, OR2, OR3
     - 7.7%
     - OR2, NOR2, OR3
   * - xor
     - 0.6%
     - XOR2, XNOR2
     - 5.1%
     - XOR2, XNOR2
   * - adder
     - 0.7%
     - FA, MAJ
     - 4.2%
     - FA

The control units are ``u_apb_regs``, ``u_dequeue_scheduler``,
``u_bank_scheduler``, ``u_buffer_manager``, ``u_segmenter`` and
``u_read_path`` at the top (39,313 cells in their cones), and ``u_framer``,
``u_credit_rx.u_link_control``, ``u_credit_rx`` and the four ``u_laneN`` in
the partition (8,248 cells). The partition's FIFO is storage and is left out.

.. list-table:: One spare group (regular threshold)
   :header-rows: 1
   :widths: 14 43 43

   * - level
     - function cells
     - ties
   * - top, 12
     - 3 SDFHx1, 3 INVx1, AO32x1, AO21x1, AO332x1, OA21x2, AND2x2, NOR2x1
     - 3 TIELOx1 (35 inputs), 1 TIEHIx1
   * - partition, 13
     - 2 SDFHx1, 2 INVx1, OA332x1, OAI22x1, OA331x1, AO32x1, AO21x1,
       AND5x1, OR2x2, XOR2x1, FAx1
     - 4 TIELOx1 (47 inputs), 1 TIEHIx1

A tile whose registers run on more clocks than the group has flops gets one
more flop for each further clock (see below), so a group can hold one or two
flops more than the table.

The spare flop is ``SDFHx1_ASAP7_75t_R``, the scan flop that every register
of the design becomes, so a spare can join a chain later. All spares are in
the regular threshold flavour (``_R``), which about nine in ten cells of each
level end up in after repair (12,857 of 14,156 non-spare cells in a partition
trial, 44,124 of 49,684 at the top in release 1.2), and which leaks least. A
threshold cannot change later, since it is a base layer. The ties are
``TIELOx1_ASAP7_75t_R`` and ``TIEHIx1_ASAP7_75t_R``.

Count
-----

The spares must be at least 1% of each level's standard-cell instances, fill
and taps left out. Release 1.2 has 49,684 such instances at the top and 14,050
in the partition, so at least 497 and 141, plus 1% of the spares themselves.
The group count comes from the tiles below, so the group size sets the total:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - groups
     - function cells
     - share of instances
   * - top
     - 58
     - 696
     - 1.4%
   * - partition
     - 12
     - 156
     - 1.1%

Twelve cells a group in the partition would give 144, which is 1.006% of the
release 1.3 partition, so the group takes a thirteenth cell, the next family
by remainder (AO21).

Room in the partition
---------------------

The partition's outline is frozen, and its routed utilization must stay
within 58% +/- 2 points, where release 1.2 stood at 60.0%. Its spares take
about 28 um2, or 0.6 points of the 5,015 um2 core. We find that room in the
cell sizes. Synthesis and placement of both levels had left out the sizes
below x1 and the x1p5 sizes, and the top freed them from the clock tree on in
release 1.2. The partition now takes them from synthesis on, and hold repair
gets the delay cells HB1xp67 to HB4xp67 with them. Synthesis then maps the
partition to 2,272 um2 instead of 2,400 um2, with its estimate of the 800 ps
clock met, and the routed partition with its spares sits near the middle of
the band. The floorplan stage no longer sizes the outline from the netlist,
which would now shrink it, and takes the frozen 60.048 x 86.130 um instead.
The top keeps its sizes, since its outline follows the partitions and the
link macros and has room.

Groups and their places
-----------------------

The spares go where the control registers are. The placement stage covers
the core with square tiles of pitch P, 21.6 um in the partition (80 rows) and
32.4 um at the top (120 rows). Every tile that holds registers gets one group,
placed beside the register nearest to the centroid of the tile's registers.
Tiles without registers, over the link macros and in the distribution band's
empty parts, get none. The groups follow the data flow because the registers
do: at the top they sit among the APB registers in the north-east, the
segmenter in the north-west, the dequeue and bank schedulers and the buffer
manager's control in the central column and beside the link macros, and the
read path's registers in the distribution band. In the partition they sit
among the framer and lane transmit registers along the south edge, the link
control and credit receive registers, and the FIFO. The report of ``make
spares`` names the unit nearest to each group.

Any register lies in a tile that has a group, and the group stands beside a
register of the same tile, so register and group differ by less than P in x
and in y, and their distance is below 2P. After the spares are placed the
legalizer still moves registers and spares, which we allow 5 um for. The bound
on the distance from any register to the nearest free spare flop is then

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - pitch P
     - bound 2P + 5 um
   * - top
     - 32.4 um
     - 69.8 um
   * - partition
     - 21.6 um
     - 48.2 um

A gate of the ECO can also come from a neighbouring group, which is at most
about 2P further.

Ties, clocks, scan and keeping the spares
-----------------------------------------

Every input of a spare is tied low, at most 12 inputs to one TIELOx1, so that
the spares hold still and a cut tie costs one via. Their outputs stay open. A
TIEHIx1 in each group is unused and serves an ECO that needs a constant one
(an unused AND5 input, for example).

Each spare flop runs on a clock of its tile's registers, found through the
clock gates as the scan chains find it, so it runs on ``core_clk``,
``apb_clk``, ``fab_tx_clk`` or ``fab_rx_clk`` as its neighbours do. Every
clock that has registers in a tile gets a flop of that group, and the rest go
to the tile's main clock. A clock with fewer than four spare flops in all
takes more, one a group, in the tiles where it has most registers, so that a
small domain (``fab_rx_clk`` in the partition) can still take a two-flop
synchronizer and a register. The bound above holds for the nearest spare flop
on a register's own clock, and that is what ``make spares`` measures.

The clock-tree stage takes the spare flops off their clock nets, builds the
trees for the design's registers alone, and then joins each spare flop to the
nearest leaf net of its clock that no clock gate drives and no level's script
has fixed. The trees are thus built and balanced as without spares, each
spare adds one clock pin to a leaf, and an ECO that uses a spare flop never
touches a clock net. Built as sinks of the tree instead, the partition's
spare flops on ``fab_tx_clk`` widened the top of that tree, and so the load on
the lane clocks' pin buffer (see Lane clocks).

The data, scan-in and scan-enable pins of a spare flop are tied low, so spare
flops stay off the scan chains. The chains, their lengths and the shift checks
then stay those of the function. An ECO that needs its new register scanned
stitches it into a chain of the same clock in metal. The flop's scan-enable
pin moves from its tie to the nearest scan-enable buffer's net (their fanout
is at most 48), its scan-in takes the previous flop's output, and the next
flop's scan-in takes the new flop's output. The chain lengths that the scan
shift check holds change with it.

The spares are created by ``flow/common/spares.tcl``, sourced in the placement
stage after global placement and scan stitching. It finds the registers and
their tiles by query. Every spare and tie cell, and every tie net, is set
dont_touch there, so repair never sizes, buffers or removes them, and
``flow/common/spare_clocks.tcl`` lifts that only while it moves a flop's
clock pin. Detailed placement may still move spares while placing.

Revision field
--------------

``ID[31:16]`` is the part number 0x544D from the RTL, and ``ID[15:0]`` is the
revision, 0x0001 in release 1.3. The revision comes from ``tm_revision``
inside ``u_apb_regs``, which has a TIEHIx1 and a TIELOx1 for each bit and
connects the bit to the one that its value names. Synthesis keeps both cells
(dont_touch), and the placement stage puts each bit's pair side by side next
to the gate that reads the bit and keeps them. A metal ECO flips a bit by
moving that one wire to the other cell. The read mux in front of the APB read
data then has the 16 bits as real inputs, not constants.

Only the top carries the field. The partition is one master placed four
times, and software reads the slice's revision, so every ECO release, also one
that changes only the partition, steps the top's revision.

Base and metal layers
---------------------

In the kit's layer map, every layer up to V0 is a base layer: well, fin,
gate, dummy gate, gate cut, active, N and P select, source-drain trench (SDT),
the threshold layers (LVT, SLVT, SRAM VT and SRAMDRC), the local interconnect
(LIG, LISD) and V0, and with them the cells' own M1. BOUNDARY marks the cell
outlines and is no mask, but it is kept with the cells. A metal-only ECO may
change V1 and the signal layers above it, M2 to M6 in the partition and M2 to
M7 at the top, with their vias. Each reconnected pin gets a V1 via, whose
landing lies inside the cell's M1 pin (the router draws no M1 wire, only
those landings), so M1 sees new via landings but no cell change. The power
grid (M1 and M2 rails, M5 to M9 straps) does not change. Sign-off's frozen
check compares cells and places (base_layers), not mask layers, so the ECO
stage also confirms that the GDS differs from the base only on V1 to V6 or V7,
M2 to M7 and the M1 via landings.

Metal-only ECO procedure
------------------------

The next release will make its ECO this way. The base release's RTL and
scripts stay as they are, so that ``make`` still rebuilds its databases.

1. Check out the base release, build both levels with ``make signoff`` from
   its committed files, and compare the hand-off manifest with the base one.
   The flow is deterministic, so layouts and checksums must match.
2. Put the RTL change, with the step of ``ID_REVISION`` in ``u_apb_regs``, and
   any test change as a patch in ``eco/``. Make applies it to a copy of the
   RTL and synthesizes the copy, and that netlist is the reference for
   equivalence. The ECO has its own sign-off configuration with the same
   limits, a ``[frozen]`` table and its own targets.
3. A scripted ECO stage reads each changed level's final database and makes
   the change with spares alone: it disconnects and connects pins of existing
   cells and spares, moves the revision bits' wires between their ties, and
   creates, moves or resizes no cell. Registers keep their names.
4. The stage reroutes only the touched nets: ``global_route
   -start_incremental``, ``odb::dbWire_destroy`` on each net whose pins
   changed, ``global_route -end_incremental``, ``detailed_route``, and then
   extraction and the usual final stage, with fill as it was.
5. Sign-off runs in full, with ``[frozen]`` set to the base release's final
   DEF of that level and keep = base_layers, pins, pin_order, outline and
   clock_tree (spare flops are already sinks of the tree). ``equiv`` compares
   the ECO netlist with the new synthesis, ``rtl`` with the new RTL, and the
   project's equivalence check proves the final netlist of each level.
6. A partition ECO produces a new partition GDS, netlist, SPEF and views with
   the same LEF. The top takes them and makes its own revision ECO, so that the
   change shows in ``ID[15:0]``, and its frozen check holds the top's base
   layers with the partition instances in place.

``make spares`` measures the result on each routed level: spares by function
with area, share, leakage and power from sign-off's power check, the groups
with their units, and the distance from every register to the nearest free
spare flop of its own clock against the bound above.

What the spares cover
---------------------

A control change usually lands on a shared enable or select net. At the top,
an added term on the enable of ``cfg_trc`` and ``cfg_port_enable`` in
``u_apb_regs`` takes one AND2 and one INV on the shared enable net, and the
enables of the dequeue scheduler's and the buffer manager's registers come
from shared AND4 and AO32 nets that take a gate each. One group near the
register covers such a change, and the groups within two pitches add more.

Two kinds of change are beyond a metal-only ECO here. First, a change on a
register without a shared enable needs a gate for each bit. Holding a lane's
transmit register (16 data bits, the frame marker and parity) needs 18
mux-capable cells a lane, and all four lanes 72, while the whole partition
has 48 such cells (OA332, OA331, AO32, OAI22). Second, a change that needs a
new signal across the partition's edge needs a new pin, which changes the
partition's LEF, its pin order and the top's base layout. Both need a new base
release.

Model-check results
===================

The buffer manager's pipeline and the credit protocol were checked with two
Murphi models before their RTL was written (``model/pipeline.m`` and
``model/credit.m``, run by ``make model``). The pipeline model steps D0 to D5,
enqueue, H, T, the link RAM, the write buffer, the free lists with their push
slots and prefetch, the ready queue, read issue, the port flush and the open
and skip bits once per core cycle. The credit model treats one port and the
fabric as messages, with corrupted frames, lost messages and a reset of the
port, its transmit side, its receive side or the fabric at any time. A message
that a state does not expect is an error.

The pipeline model checks that every cell is on exactly one list, that no cell
is reused before its read issues, that cells leave each queue in order and
once, and that a queue resumes at a packet boundary after a restart. The
credit model checks that the fabric's buffer never overflows, that no frame is
taken without credit and that a count frame is never behind the fabric's
count. A liveness pass of the checker ran at about 4,000 states per second,
far too slow, so each model instead drives fair inputs from every state and
checks the end state. All cells must be back on the free lists within 64
cycles, and the link must be up with the whole room granted to every
destination.

.. list-table::
   :header-rows: 1
   :widths: 22 48 16 14

   * - run
     - size
     - states
     - time
   * - ``pipeline``
     - two queues, two banks, six cells, one port, one-cell packets,
       ready-queue limit 4
     - 1,118,720
     - 77 s
   * - ``pipeline_packets``
     - as above with four cells, packets of one or two cells
     - 191,726
     - 8 s
   * - ``credit``
     - two destinations, room of two frames each, counts modulo 8, sessions
       modulo 4
     - 7,614,353
     - 137 s

Times are on four threads. The whole target, with twelve mutants (copies of a
model that each break one rule and must fail with a given message) and the
compilation, took 6 minutes 19 seconds. With a limit of 5 s instead of five
minutes the target was seen to fail.

Counterexamples
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - case
     - failing sequence
     - fix, now in the specification
   * - P1
     - A skip still pending from one restart is lost when the link goes down
       again before the queue is picked, and the rest of the packet goes out
       without its start.
     - At link down skip becomes skip OR open, and open is cleared (Partial
       packets).
   * - C1
     - The fabric resets while the link is up. Its messages of session 0 are
       ignored, and the frames taken before the reset never come back.
     - In UP a message of another session takes the link down, and the cells
       in the port's FIFO are discarded (Link controller).
   * - C2
     - The port learns session 15 and takes 0. The fabric then resets, the
       port takes its fresh limits, and a reserved frame goes without credit.
     - LEARN never takes session 0 (Link controller).
   * - C3
     - Init and data frames of the port's last session are still on the lanes
       when the fabric resets. The port learns session 0 and takes 1 again,
       the stale frames are counted in the new session, and the port is
       granted one frame more than the fabric's room.
     - LEARN ignores messages for a quiet time and learns only from a later
       one, and the fabric must answer within a bound (Link controller, and
       the interface document).
   * - C4
     - The fabric's buffer still holds frames when an init frame arrives, and
       a limit of received frames plus the whole buffer overflows it.
     - The fabric's limit is the frames received plus its free slots
       (interface document, What the fabric must do).

Decisions
---------

Writing the models fixed these points, which the sections above now specify
and the RTL keeps:

* H is written from a register in D5, and D2 compares with the head writes of
  D4, D5 and D6, newest first. Only real head updates enter the bypass.
* T is written when E1 completes, and E1 takes the tail from the last T write
  when the queue matches. A stalled E1 keeps its resolved tail and no cell is
  taken meanwhile. The model reaches this stall.
* Each macro serves the dequeue read, the write buffer, the enqueue write, a
  deferred free push and a free-pointer prefetch, in that order.
* A bank pops at most every third cycle because of the prefetch. A push that
  lands in the cycle its bank's prefetch returns wins.
* A read or drop waits while the push slot of its sentinel's bank is full. The
  slots drain once the dequeue reads stop, so this cannot deadlock.
* The write-buffer bypass is not needed for correctness (a model without it
  runs clean) but is kept, because it saves a wasted pick.
* A port in READY gets no picks until its link is up.
* A reservation lasts until ``credit_level`` shows its take. Count frames
  report the frames sent, which never exceed the frames taken. Without count
  frames a corrupted data frame loses its credit for good.
* Counts modulo 8 are sound in the model, because within a session the port's
  credit stays between zero and the room and no difference reaches half the
  modulus. The same argument holds for 4,096 in the design.

What the models leave out
-------------------------

The pipeline model:

* One port holds both queues. Read issue is a free input, which covers every
  timing of bank idle, the row cycle, FIFO space, credit and the rule against
  consecutive reads. Outstanding reads at the end of a flush are not
  modelled, because they do not touch the link RAM.
* A queue is picked only while it holds a cell not yet past D4, so an empty
  pick comes only from several picks in flight.
* Partial packets are checked only at four cells. At six cells the run passed
  5.6 million states without finishing within five minutes.
* Byte counts, parity, the payload, admission, the core reset and the link RAM
  initialization are left out.

The credit model:

* It has no time. The fabric's repeat period, the reservation delay K and the
  count-frame period are free, and the quiet time of LEARN is modelled as an
  empty lane with the messages in flight discarded.
* Messages are lost but never corrupted into other well-formed messages,
  because the format has no CRC.
* The credit lane holds one message in flight and the lanes two frames. Two
  messages in flight ran past five minutes. A level never reaches its
  saturation at 3 with a room of two.
* It has one port, and the transmit side sees the link state without the delay
  of its synchronizers.
