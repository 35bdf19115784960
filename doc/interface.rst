=====================
Thermal-TM interfaces
=====================

Thermal-TM takes packets from the network processor (NP), keeps them in
external buffer memory through the memory controller (MC), and sends them as
frames over four ports of four lanes each to the fabric chiplet, which returns
credits on one receive lane per port. Configuration and statistics are on APB.
This document gives what is seen at the ports of the top (``thermal_tm``) and
of the port partition (``tm_port``), fully enough to verify from. The clocks
and the reset of each domain are described in the plan.

Ports of thermal_tm
===================

P is the port number, 0 to 3. Resets are active low and asynchronous at the
pins. Widths are in bits.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     -
     - APB clock and reset
   * - ``fab_tx_clk_P``, ``fab_tx_rst_n_P``
     - in
     - 1 each
     -
     - transmit clock and reset of port P
   * - ``fab_rx_clk_P``, ``fab_rx_rst_n_P``
     - in
     - 1 each
     -
     - receive clock (forwarded by the fabric) and reset of port P
   * - ``mc_wr_valid``
     - out
     - 1
     - core
     - cell write
   * - ``mc_wr_addr``
     - out
     - 14
     - core
     - cell address {bank[3:0], row[9:0]}
   * - ``mc_wr_data``
     - out
     - 512
     - core
     - cell data
   * - ``mc_rd_valid``
     - out
     - 1
     - core
     - cell read
   * - ``mc_rd_addr``
     - out
     - 14
     - core
     - cell address
   * - ``mc_rd_tag``
     - out
     - 16
     - core
     - read tag
   * - ``mc_rd_resp_valid``
     - in
     - 1
     - core
     - read response
   * - ``mc_rd_resp_tag``
     - in
     - 16
     - core
     - tag of the request
   * - ``mc_rd_resp_data``
     - in
     - 512
     - core
     - cell data
   * - ``np_tdata``
     - in
     - 256
     - core
     - packet data
   * - ``np_tkeep``
     - in
     - 32
     - core
     - byte enables
   * - ``np_tuser``
     - in
     - 8
     - core
     - queue id
   * - ``np_tlast``, ``np_tvalid``
     - in
     - 1 each
     - core
     - last beat, beat valid
   * - ``np_tready``
     - out
     - 1
     - core
     - beat accepted
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - byte address within the block
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - APB
     - access done, access refused
   * - ``fab_tx_data_P``
     - out
     - 64
     - lane clocks
     - lane L on bits [16L+15:16L]
   * - ``fab_tx_frame_P``
     - out
     - 4
     - lane clocks
     - frame marker of lane L on bit L
   * - ``fab_tx_parity_P``
     - out
     - 4
     - lane clocks
     - parity of lane L on bit L
   * - ``fab_tx_lane_clk_P``
     - out
     - 4
     -
     - forwarded clock of lane L on bit L
   * - ``fab_rx_data_P``
     - in
     - 8
     - receive P
     - credit message bytes
   * - ``fab_rx_valid_P``
     - in
     - 1
     - receive P
     - credit message byte valid
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

The instances are ``u_port0`` to ``u_port3`` (``tm_port``), ``u_segmenter``,
``u_buffer_manager``, ``u_bank_scheduler``, ``u_dequeue_scheduler``,
``u_read_path`` and ``u_apb_regs``, with the reset synchronizers.

Ports of tm_port
================

The partition has the fabric ports of one port of the top without the ``_P``
suffix, and a link to the top in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     -
     - core clock, raw core reset (synchronized inside)
   * - ``fab_tx_clk``, ``fab_tx_rst_n``
     - in
     - 1 each
     -
     - transmit clock and reset
   * - ``fab_rx_clk``, ``fab_rx_rst_n``
     - in
     - 1 each
     -
     - receive clock and reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3 each
     -
     - chains 0 (core), 1 (transmit), 2 (receive)
   * - ``link_valid``
     - in
     - 1
     - core
     - beat valid
   * - ``link_ready``
     - out
     - 1
     - core
     - FIFO out of reset on both sides
   * - ``link_data``
     - in
     - 256
     - core
     - beat of 32 cell bytes
   * - ``link_last``
     - in
     - 1
     - core
     - last beat of the cell
   * - ``link_tag``
     - in
     - 16
     - core
     - cell tag, port field 0
   * - ``link_free``
     - out
     - 1
     - core
     - one pulse per beat slot freed
   * - ``credit_level``
     - out
     - 32
     - core
     - credit level of local destination d on [2d+1:2d]
   * - ``credit_take``
     - in
     - 1
     - core
     - one frame taken
   * - ``credit_take_dest``
     - in
     - 4
     - core
     - its local destination
   * - ``cfg_link_enable``
     - in
     - 1
     - core
     - from the top's port flush
   * - ``stat_link_up``
     - out
     - 1
     - core
     - link controller in UP
   * - ``stat_session``
     - out
     - 4
     - core
     - current session number: the last one learned, kept until the next is
       learned, 0 after a core reset until the first
   * - ``stat_credit_messages``
     - out
     - 16
     - core
     - credit messages accepted (the one that set the session in LEARN and
       each one that set a limit), wraps. Kept across link restarts and
       cleared only by a core reset.
   * - ``fab_tx_data``
     - out
     - 64
     - lane clocks
     - lane data
   * - ``fab_tx_frame``, ``fab_tx_parity``
     - out
     - 4 each
     - lane clocks
     - frame markers, parity
   * - ``fab_tx_lane_clk``
     - out
     - 4
     -
     - forwarded ``fab_tx_clk``
   * - ``fab_rx_data``
     - in
     - 8
     - receive
     - credit message bytes
   * - ``fab_rx_valid``
     - in
     - 1
     - receive
     - credit message byte valid

In RTL ``scan_out`` is tied to 0 at both levels, and the flow stitches the
chains.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ports
     - budget in ``func``
   * - ``mc_*``
     - 650 ps input and output delay
   * - ``np_*``
     - 450 ps input delay, 500 ps output delay
   * - ``apb_*``
     - 4 ns input and output delay
   * - ``fab_tx_data_P``, ``fab_tx_frame_P``, ``fab_tx_parity_P``
     - each bit changes within 25 ps of the rising edge of its lane clock at
       the pins, at SS and FF, and the lanes of one port are within 150 ps of
       each other
   * - ``fab_rx_data_P``, ``fab_rx_valid_P``
     - stable from 250 ps before to 250 ps after the rising edge of
       ``fab_rx_clk_P`` at the pins

In ``shift`` all ports have 3 ns of input and output delay.

Reset rules
===========

Each reset is asserted asynchronously and released through a two-stage
synchronizer. While a domain is in reset its ready and valid outputs are low
(``np_tready``, ``mc_wr_valid`` and ``mc_rd_valid`` in the core domain,
``apb_pready`` in the APB domain, ``link_ready`` while the port's data FIFO is
in reset). ``mc_wr_valid`` and ``mc_rd_valid`` can carry one access launched on
the first core edge after ``core_rst_n`` falls, and are low from the next edge.
A port's lanes go idle within two lane cycles after ``fab_tx_rst_n_P`` falls
and stay idle while its transmit domain is in reset, and a core reset cuts a
frame in flight within eight lane cycles after ``core_rst_n`` falls. The lane
clocks keep running, since they follow ``fab_tx_clk_P``.

A reset must be held low for at least 100 ns with its clock running. That
covers the synchronizers and lets each cross-domain FIFO see the reset on its
far side (``apb_clk`` is the slowest clock). ``fab_rx_clk_P`` may stop while
``fab_rx_rst_n_P`` is low, if the reset stays low for at least 100 ns after
the clock starts again.

NP stream
=========

The NP port is an AXI4-Stream slave on ``core_clk``. A beat is transferred in
a cycle with ``np_tvalid`` and ``np_tready`` both high.

* Byte i of ``np_tdata`` is bits [8i+7:8i], and byte 0 comes first on the line.
* ``np_tkeep`` is all ones except on the last beat of a packet, where it is a
  contiguous run of 1 to 32 ones starting at bit 0.
* ``np_tuser`` holds the queue id {destination[5:0], class[1:0]} and is sampled
  on the first beat of the packet. Class 3 has the highest priority, port =
  destination[5:4] and the local destination is destination[3:0].
* ``np_tlast`` marks the last beat. Packets are 1 to 9,600 bytes, and longer
  packets must not be sent.
* At the first beat of a packet, admission takes FREE_CELLS less the cells of
  the packets admitted before that still wait in the segmenter for the buffer
  manager (at most three). If fewer than 150 are left, the whole packet is
  accepted and discarded, and PACKETS_DROPPED counts it. Otherwise PACKETS_IN
  counts it, and the buffer has room for all of its cells.
* After a core reset ``np_tready`` stays low while the link RAM is initialized:
  it rises on the 2,051st ``core_clk`` edge after ``core_rst_n`` rises (the
  2,052nd if the synchronizer misses the first). The beats up to and including
  the first beat with ``np_tlast`` are then accepted and discarded.
  PACKETS_DROPPED counts them as one packet.
* ``np_tready`` can also fall at any time while the buffer manager cannot take
  a cell.

Cells and tags
==============

A packet of L bytes is cut into ceil(L / 64) cells of 64 bytes, and the last
cell holds the rest (1 to 64 bytes). Cell byte i is packet byte 64k + i of the
k-th cell. On ``mc_wr_data`` and ``mc_rd_resp_data`` cell byte i is bits
[8i+7:8i], and bytes beyond the cell's length are written as 0 and ignored on
return. On the link to a port, beat 0 holds cell bytes 0 to 31 and beat 1 bytes
32 to 63 in the same byte order. A cell of 32 bytes or less is one beat.

.. list-table:: Tag, the same layout on ``mc_rd_tag``, ``mc_rd_resp_tag`` and ``link_tag``
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [5:0]
     - cell byte count minus 1
   * - [6]
     - end of packet
   * - [7]
     - start of packet
   * - [9:8]
     - class
   * - [13:10]
     - local destination, destination[3:0]
   * - [15:14]
     - port, destination[5:4] (0 on ``link_tag``)

Memory controller
=================

* The block issues at most one write and one read per core cycle.
* A read returns its data with ``mc_rd_resp_valid`` 12 core cycles after
  ``mc_rd_valid``, and ``mc_rd_resp_tag`` echoes ``mc_rd_tag``. Responses come
  in request order. The block routes each response by its tag.
* Accesses to one address are performed in issue order, so a read issued after
  a write of its address returns the written data.
* Neither direction can be back-pressured.
* Two accesses of one bank (address bits [13:10]), read or write, are at least
  tRC cycles apart (CONTROL.trc). A read and a write in the same cycle go to
  different banks.

Link between the top and a port
===============================

The top sends a cell as one or two beats on consecutive cycles, with
``link_last`` on the last one. ``link_tag`` is valid with the first beat and
held on the second. A beat is taken in a cycle with ``link_valid`` and
``link_ready`` high. The top counts the port's free beat slots itself,
starting at 2 x FIFO_DEPTH, and never sends a beat without a free slot, so
``link_ready`` is not flow control. It is low only while the port's data FIFO
is in reset, and a beat offered then is lost and counted as discarded at the
top. ``link_free`` pulses for one cycle for each beat slot that the framer has
emptied.

The port keeps a credit per local destination d, (limit[d] - taken[d]) modulo
4,096, read as 0 when it is 2,048 or more. ``credit_level[2d+1:2d]`` is that
credit saturated at 3. It is 0 while the link is not up, following
``stat_link_up`` two cycles late. A ``credit_take`` pulse adds one to
taken[credit_take_dest], at most one per cycle, and is ignored from the cycle
after ``stat_link_up`` falls until the cycle after it rises. A take in cycle c
shows in ``credit_level`` from cycle c + 2, and the top's credit reservations
are sized on this delay. ``cfg_link_enable``, ``stat_link_up`` and
``stat_session`` connect the port's link controller with the top's port flush,
as the plan describes.

APB registers
=============

The block decodes ``apb_paddr[11:0]``, byte addresses of 32-bit registers, and
the chip places it at a base address of its choice. The registers live in the
core domain. An access crosses from the APB side and back, so it takes a few
core and APB cycles. Fields not listed read as 0 and ignore writes. Counters
are 32 bits, start at 0 after a core reset, and wrap.

An access completes with ``apb_pslverr`` 1, ``apb_prdata`` 0 and no effect if
its address is not in the table (including addresses that are not a multiple
of 4), if it writes a read-only register, if it writes CONTROL.trc with a value
outside 2 to 8, or if the APB side sees the core domain in reset. The APB side
sees a core reset from at most three APB cycles after ``core_rst_n`` falls
until up to two APB cycles after it rises, so an access whose setup phase
starts within two APB cycles after the rise may still be refused. Writes
use only bits [11:8] and [3:0] of ``apb_pwdata``.

``apb_pready`` is low while the APB domain is in reset, and an access started
then waits until the bridge is out of reset. An APB reset also resets the core
side of the bridge, but not the registers.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - [31:16] part number 0x544D. [15:0] revision, set in metal, 0x0001
       in the base layout. Each metal release steps it.
   * - 0x004
     - CONTROL
     - RW
     - [3:0] trc, row cycle in core cycles, 2 to 8, reset 4. Two accesses
       of one bank that straddle a change are spaced by the value in force at
       the earlier one. [11:8] port_enable, reset 0xF. A port whose bit is 0
       gets no new picks.
   * - 0x008
     - STATUS
     - RO
     - [0] init_done (link RAM initialized). [7:4] link up, one bit per port.
   * - 0x00C
     - FREE_CELLS
     - RO
     - [14:0] free cells, 16,128 when all queues are empty. A cell counts
       as used from the cycle after the buffer manager takes it, and as free
       again two cycles after it is returned. Admission also counts as used
       the cells of admitted packets not yet taken (NP stream).
   * - 0x010
     - PACKETS_IN
     - RO
     - packets admitted
   * - 0x014
     - PACKETS_DROPPED
     - RO
     - packets dropped by admission or after a core reset
   * - 0x018
     - PARITY_ERRORS
     - RO
     - link entries read with bad parity
   * - 0x020 + 4P
     - CELLS_OUT_P
     - RO
     - cells passed to port P's link
   * - 0x030 + 4P
     - CELLS_DISCARDED_P
     - RO
     - cells of port P dropped at the top (port down, flush, skip)
   * - 0x040 + 4P
     - PORT_STATUS_P
     - RO
     - [0] link up. [7:4] session, the last one learned, kept until the
       next is learned, 0 after a core reset until the first. [31:16] credit
       messages (``stat_credit_messages``), kept across link restarts and
       cleared only by a core reset.

Fabric interface
================

This part is written for the fabric chiplet team. Each port has four transmit
lanes and one receive lane. All numbers are per port.

Lanes and pin order
-------------------

A lane cycle is one period of ``fab_tx_clk_P`` (0.8 ns) and carries 8 bytes.
Lane L of port P is ``fab_tx_data_P[16L+15:16L]``, ``fab_tx_frame_P[L]``,
``fab_tx_parity_P[L]`` and ``fab_tx_lane_clk_P[L]``. In lane cycle k, lane L
carries byte 8k + 2L of the stream on data bits [16L+7:16L] and byte
8k + 2L + 1 on bits [16L+15:16L+8].

* ``frame[L]`` is 1 on every lane in the first lane cycle of a frame and 0
  otherwise.
* ``parity[L]`` is the XOR of ``data[16L+15:16L]`` and ``frame[L]``, so the 18
  bits of a lane (data, frame, parity) have even parity.
* An idle lane cycle has data, frame and parity all 0.

The pins are on the south edge at each partition's pins, lane 0 to lane 3
from west to east within the partition. Each lane's clock pin sits between its
data bits 7 and 8. From west to east a lane has these pins:

#. ``fab_tx_data_P[16L]`` to ``fab_tx_data_P[16L+7]``
#. ``fab_tx_frame_P[L]``
#. ``fab_tx_lane_clk_P[L]``
#. ``fab_tx_parity_P[L]``
#. ``fab_tx_data_P[16L+8]`` to ``fab_tx_data_P[16L+15]``

``fab_tx_clk_P`` enters between lanes 1 and 2. The receive lane lies east of
lane 3, in the order ``fab_rx_clk_P``, ``fab_rx_valid_P``, ``fab_rx_data_P[0]``
to ``fab_rx_data_P[7]``. The partition's floorplan script
(``flow/tm_port/floorplan.tcl``) places the pins and also records this order.

Frames
------

A frame is a 12-byte header, the payload (the cell's real bytes, data frames
only), a CRC-32 of 4 bytes, and zero padding up to the next multiple of 8
bytes. Frames follow each other back to back or with idle lane cycles between
them. A full cell gives 12 + 64 + 4 = 80 bytes (10 lane cycles). A one-byte
cell gives 17 bytes, sent as 24 (3 lane cycles). Init and count frames are 16
bytes (2 lane cycles).

.. list-table:: Header, byte 0 first
   :header-rows: 1
   :widths: 12 88

   * - byte
     - field
   * - 0
     - [3:0] session, [7:4] type (1 data, 2 init, 3 count)
   * - 1
     - [3:0] local destination, [5:4] 0, [7:6] class. The port number is
       not sent, because each fabric lane group belongs to one port. A cell
       of destination 0x25 (port 2, local destination 5) and class 1 has
       0x45 here. Count frames have class 0, and init frames have 0 in the
       whole byte.
   * - 2
     - data frames: [5:0] byte count minus 1, [6] end of packet, [7] start of
       packet. 0 otherwise.
   * - 3
     - 0
   * - 4, 5
     - data frames: sequence number of the frame on the port, modulo 65,536,
       low byte in byte 4. Data frames are numbered among themselves, and
       count and init frames take no number. The first data frame after the
       link comes up has number 0. 0 otherwise.
   * - 6, 7
     - count frames: data frames sent to the destination in this session,
       modulo 4,096, low byte in byte 6 and the high nibble in byte 7 [3:0].
       0 otherwise.
   * - 8 to 11
     - 0

The CRC-32 is the IEEE 802.3 one (polynomial 0x04C11DB7, reflected input and
output, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, check value 0xCBF43926
for the ASCII string "123456789"). It covers the header and the payload, and
follows the last payload byte least significant byte first, as an Ethernet
FCS. Padding is not covered.

As an example, the init frame of session 1 is the header 0x21 followed by
eleven zero bytes, and its CRC is 0xF84151F8, sent as F8 51 41 F8.

.. list-table:: Init frame of session 1 on the lanes
   :header-rows: 1

   * - lane cycle
     - lane
     - data
     - frame
     - parity
   * - 0
     - 0
     - 0x0021
     - 1
     - 1
   * - 0
     - 1, 2, 3
     - 0x0000
     - 1
     - 1
   * - 1
     - 0, 1
     - 0x0000
     - 0
     - 0
   * - 1
     - 2
     - 0x51F8
     - 0
     - 0
   * - 1
     - 3
     - 0xF841
     - 0
     - 1

Transmit rules
--------------

* While the link initializes, the port sends an init frame with its new
  session at least every 64 lane cycles and nothing else.
* While the link is up, it sends a data frame for each cell, in the order the
  cells arrive, and count frames for one destination after another in round
  robin (0, 1, ... 15, 0, ...). A count frame falls due every 256 lane cycles
  from a free-running timer and is sent when the frame in progress ends, so
  count frames start 247 to 265 lane cycles apart. After each link-up the
  round robin starts again at destination 0, and the first count frame falls
  due within 256 lane cycles. A count frame goes between two frames, in order
  with the data, and needs no credit.
* At other times the lanes are idle.
* A data frame is sent only against a credit of its destination.
* A frame being sent when the port's data FIFO is reset (by a core or transmit
  reset, or by a link restart after a fabric reset) is cut short and the lanes
  go idle. Its CRC does not match.

Credit messages
---------------

The receive lane carries credit messages on ``fab_rx_data_P`` with
``fab_rx_valid_P``, sampled on the rising edge of ``fab_rx_clk_P``. A message is
three consecutive cycles with valid high, followed by at least one cycle with
valid low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - field
   * - 0
     - [7:4] session, [3:0] local destination
   * - 1
     - limit[11:4]
   * - 2
     - [7:4] limit[3:0], [3:0] zero

A run of valid of any other length, or a byte 2 with a non-zero low nibble, is
ignored. After a receive reset the port ignores the lane until it has seen
valid low. The limit is cumulative: the number of frames that the fabric has
room for at the destination since the session began, modulo 4,096.

Sessions
--------

Each link initialization starts a new session. When the port starts to
initialize its link, after a reset or after the top has flushed it, it ignores
credit messages for a quiet time of 256 core cycles. It then learns the
fabric's current session from the next well-formed message, adds 1 and sends
init frames with the new session. Session 0 is never chosen, so 15 is
followed by 1, and a message of session 0 always comes from a fabric that has
just been reset. The link comes up on the first message with the new session,
which clears the frames taken and the limits of every destination and then
sets that destination's limit. Messages with other sessions are ignored
while the link initializes.

While the link is up, a well-formed message with another session means that
the fabric has restarted. The port then takes the link down and discards the
cells in its data FIFO, as on a transmit reset, and initializes the link again
in a new session.

What the fabric must do
-----------------------

* On an init frame with a good CRC, drop any partially received packet of
  every destination, clear its received counts, adopt the frame's session,
  and send limits with that session. Frames that it still holds keep their
  buffer slots.
* Send the limit of each destination at least once a microsecond, in all
  states, with the session of the last init frame it accepted (0 after a
  reset of the fabric).
* Send as limit the data frames received for the destination plus the free
  slots of its buffer for the destination (buffer size less the frames held),
  modulo 4,096. The room for one destination is at most 2,047 frames, since
  the port reads a credit of 2,048 or more as 0.
* Take a frame into account within a bounded time. Every credit message whose
  first byte reaches the block's pins 200 ns or more after the last lane cycle
  of a frame has left them must already reflect that frame (the session of an
  accepted init frame, the count of a data frame). The bound covers the wires
  both ways and the fabric's own pipeline.
* Check each data frame's CRC, frame marker, parity, trimming and sequence
  number, and discard a frame that fails. A frame marker ends any frame in
  progress.
* On a count frame, set the received count of its destination to the frame's
  count. Frames lost on the lanes then stop holding credit.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - enqueue and dequeue of one queue in one cycle
     - Both take effect. If the queue was empty the dequeue finds the new cell
       only when its link read comes after the cycle of the link write.
       Otherwise it finds the queue empty and a later pick sends the cell. No
       cell is lost, sent twice or reordered.
   * - read and write of one link word in one cycle
     - The read goes first and returns the old entry, and the write waits in
       the write buffer. Later reads of the word take the new entry from the
       buffer until it is written.
   * - read and write of one cell in one cycle
     - Does not occur. The read and the write of a cycle go to different
       banks, and a cell is rewritten only after its read has been issued.
   * - head or tail table read during its write of the same row
     - The macro returns the old data, and the bypass registers supply the new
       value for the queue being written.
   * - MC read and write of one address
     - Performed in issue order. They do not occur in the same cycle.
   * - two picks of one queue
     - Never in consecutive cycles. Picks two to four cycles apart take the
       head from the bypass registers.
   * - ``credit_take`` and a credit message for one destination together
     - Both apply, and the credit is the new limit minus the new count.
   * - read issue and ``link_free`` on one port's space counter in one cycle
     - Both apply.
   * - APB access while the core domain is in reset
     - ``apb_pslverr`` 1, ``apb_prdata`` 0, no effect.
   * - APB access that starts just after ``core_rst_n`` rises
     - Refused as during the reset, or completed normally once the APB side
       has seen the reset end (see APB registers).
   * - APB reset during an access
     - The bridge gives no answer during the reset, but the master is not
       reset with it. A master that drops the access sees it end with no
       answer, and a write may or may not take effect, depending on whether
       it had reached the core side. A master that keeps ``apb_psel`` and
       ``apb_penable`` high across the reset has the access performed (a
       write takes effect) and answered once the bridge is out of reset.
   * - APB access in the first cycle after ``apb_rst_n`` rises
     - Waits with ``apb_pready`` low until the bridge is out of reset, then
       completes normally.
   * - credit message during a receive reset
     - Ignored, and the lane is ignored after the reset until valid is seen
       low. Limits are kept.
   * - credit message of another session
     - Ignored while the link is down, in the quiet time and while the link
       initializes. After the quiet time its session is learned. While the
       link is up it restarts the link.
   * - transmit reset, or a fabric reset while the link is up, with cells in
       flight
     - Cells in the port's FIFO are lost, at most 2 x FIFO_DEPTH (14) in one
       restart. Each cell fills one or two beat slots, so the bound is reached
       only when every cell there has 32 bytes or less. The frame being sent
       adds none, because a slot that it has emptied takes a new beat only
       from a later MC read, which arrives after the frame has left the lanes.
       Cells in the top's pipeline, ready queue and MC reads are discarded at
       the top and counted in CELLS_DISCARDED_P. Each queue of the port
       restarts at a packet boundary after the link comes up again.
   * - NP beats during and after a core reset
     - No beat is accepted during the reset and initialization. The first
       packet or packet tail after it is discarded, which can drop one
       complete packet.
   * - buffer full
     - A packet that admission refuses (NP stream) is dropped whole. An
       admitted packet is never cut, and the stream never waits for a cell
       to come free.
   * - CONTROL.port_enable cleared while picks of that port are in flight
     - Picks already made complete, and no new picks are made: at most four
       reads of that port follow the write.
