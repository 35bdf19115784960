=============
Design review
=============

The plan was read by reviewers who had no part in it, with only the
requirements and the plan in hand, and each finding came with a case that
fails. R1 to R12 are from that reading. S1 to S6 are from a second reading of
the plan, which looked at link restarts, resets of one side and lost frames.
P1 and C1 to C4 are the counterexamples that the Murphi models of the pipeline
and the credit protocol found. The fixes of S1 to S6, P1 and C1 to C4 are in
the plan and the interface document. For each of these fixes ``make model``
also runs a mutant of the model without it, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - On a back-pressured port a sentinel freed at D4 goes back to the free
       list while the read of the cell after it still waits in the ready
       queue. A write pops that cell and overwrites it, and the port sends
       another packet's payload with a good CRC.
     - high
     - A sentinel is freed when its successor's read is issued, and the MC
       performs accesses to one address in issue order.
     - ``model/pipeline.m``, test=backpressure
   * - R2
     - The FIFO was counted in cells. With 65-byte packets a cell drains in
       5.2 ns on average, so four entries round a 28 ns loop carry about
       120 M cells/s against the 147 M a port needs.
     - high
     - The FIFO is stored and counted in beats, and a cell of 32 bytes or
       less takes one. Four cells then hold full port rate for full cells and
       97% of it for the 65-byte mix.
     - test=workload (line rate of at least 200 Gb/s), test=hot_port
   * - R3
     - Reads for one port in consecutive cycles return 512 bits a cycle onto a
       256-bit link. Four such reads overwrite two cells in the read path.
     - high
     - No two reads for one port in consecutive cycles, and the read path
       holds the second beat one cycle.
     - test=hot_port with the read-path assertion
   * - R4
     - H is written at the end of D4, so a queue picked again three or four
       cycles later reads a stale head and sends a cell twice or looks empty.
     - high
     - Head writes of D4 and the two cycles after it are compared with the
       queue in D2, newest first. The register-file model returns old data
       during a write of the same row.
     - ``model/pipeline.m``, test=single_queue
   * - R5
     - A transmit reset drops ``link_ready`` while up to six reads for the port
       are in the MC, which cannot be stalled.
     - high
     - Cells for a port that is down are discarded at the top and counted. Its
       space counter is reloaded after its last read has returned.
     - test=reset_tx
   * - R6
     - A reset of one side of an asynchronous FIFO puts its pointers out of
       step, and the other side resends stale frames.
     - high
     - Both sides of each asynchronous FIFO reset together, and each side is
       released after the other has acknowledged.
     - test=reset_core, test=reset_tx, test=reset_rx, test=reset_apb
   * - R7
     - A receive reset clears the credits of an idle destination that holds
       its whole grant. The fabric has nothing left to return, the queue grows,
       and admission then drops every packet.
     - high
     - Credit limits are cumulative and repeated by the fabric every
       microsecond, and a core or transmit reset restarts the link with an
       init frame.
     - ``model/credit.m``, test=reset_rx
   * - R8
     - With 25 ps of uncertainty the lane-clock window is empty, and with RVT
       scan flops and a top-level buffer strip (about 160 ps unshared) even
       10 ps fails at SS. The strip also breaks abutment.
     - high
     - No strip, partitions abut the south edge, low-threshold (SLVT) lane flops and port
       buffers, and a delay element sized to the mean data delay. The lane
       clocks keep 10 ps each way, because the requirement is a 25 ps window
       and PLL jitter is common to clock and data. The 25 ps stays on all
       ``fab_tx_clk`` register paths.
     - sign-off timing of ``tm_port`` at SS and FF, the lane-skew script, the
       flat-timing script
   * - R9
     - The cell-count limits are twice the estimates, so a partition of
       63,000 instances would pass.
     - medium
     - None. The limits are ceilings, because synthesis settings alone move
       the count by half. The first synthesis count set FIFO_DEPTH to 7, and
       utilization is checked by script.
     - first synthesis in the run table, ``scripts/check_floorplan.py``
   * - R10
     - Sign-off adds the required macro power to the Liberty figures, so the
       macros count 84 mW instead of 51 mW.
     - medium
     - Sign-off gets run-time copies of the macro views without power groups.
     - sign-off power and IR drop at the top
   * - R11
     - Each level meets its own core-clock budget while the flat insertion
       reaches 600 to 620 ps at SS.
     - medium
     - Budgets by level: 330 ps to the partition's clock pin and 250 ps inside
       it, with 50 ps of skew each.
     - clock tree reports of both levels, the flat-timing script
   * - R12
     - At the top the partition's timing view folds the lane clock tree into
       its arcs. The top then derates the data arc late and the clock arc
       early with no credit for the tree that they share inside the
       partition, so the lane window fails there while it passes in the
       partition.
     - medium
     - The window is closed at the partition's pins, and the flat-timing
       script is the reference at the top. The lane clocks now hang on one
       buffer at the pin, which halved the miss through the view (plan, Lane
       clocks). The bound on the best output stage of the kit's cells misses
       at SS through a view even with ideal wires, so the rest stays open as
       a 'tool:' row.
     - the flat-timing script at SS and FF, sign-off's pending rows
   * - S1
     - After a link restart the fabric still repeats its old limit, which the
       port takes as a new grant on top of zero frames taken. It sends more
       frames than the fabric has room for.
     - high
     - Credit messages and init frames carry a session number, and the link
       comes up only on a message of the new session.
     - ``model/credit.m``, test=reset_tx
   * - S2
     - After a transmit reset, cells waiting in the port's ready queue either
       never free their sentinels or are sent later without credit.
     - high
     - They become drop entries that push their sentinels, and the link comes
       up only after the top has flushed the port.
     - test=reset_tx
   * - S3
     - A frame corrupted on the lanes is dropped by the fabric but counted as
       taken by the port, so each one costs a credit for good.
     - high
     - Count frames carry the frames sent per destination, and the fabric
       corrects its received count from them.
     - test=limits_and_errors
   * - S4
     - A receive reset released in the middle of a message makes the port read
       the following bytes one byte off, with wrong limits.
     - high
     - Messages are three bytes followed by a gap, other runs are ignored, and
       the lane is ignored after a reset until valid is seen low.
     - test=reset_rx, test=limits_and_errors, ``model/credit.m``
   * - S5
     - A transmit reset cuts a packet, and after the restart the next cells of
       that queue join the fabric's partial packet into one wrong packet.
     - high
     - Each queue of the port skips to its next packet start, and the fabric
       drops partial packets on an init frame.
     - test=reset_tx
   * - S6
     - After a core reset the NP sends the rest of the packet it was in, and
       the segmenter takes it as a whole packet with the wrong queue.
     - high
     - The segmenter discards beats up to and including the first
       ``np_tlast`` after a reset.
     - test=reset_core
   * - P1
     - A packet's first cell is picked, the link drops before D5 and the cell
       is dropped, which sets skip. The link comes up and drops again before
       the queue is picked. Copying open into skip clears skip, and after the
       next restart the rest of the packet goes out without its start.
     - high
     - At link down skip becomes skip OR open, and open is cleared.
     - ``make model`` (``mutant_skip_overwritten``), test=reset_tx
   * - C1
     - The fabric resets while the link is up. Its messages now carry
       session 0 and are ignored, the frames taken before the reset never come
       back, and the destination stays without credit.
     - high
     - In UP a well-formed message of another session takes the link down.
       The cells in the port's FIFO are discarded and the top flushes the
       port, as on a transmit reset.
     - ``make model`` (``mutant_foreign_session``), test=reset_rx (fabric
       reset under traffic)
   * - C2
     - The fabric is in session 15, so the port takes session 0. The fabric
       then resets and sends session 0 with fresh counts, which the port
       accepts. Its limit falls below the frames taken, and a reserved frame
       goes out without credit.
     - high
     - A learned session is never 0, so 15 is followed by 1.
     - ``make model`` (``mutant_session_zero``), test=reset_tx (sessions wrap
       from 15 to 1)
   * - C3
     - The port resets with an init frame and a data frame of session 1 on the
       lanes. The fabric resets, the port learns session 0 and takes 1 again,
       and the stale frames are counted in the new session. The port is granted
       one frame more than the fabric's room.
     - high
     - LEARN ignores messages for a quiet time and learns from a later one.
       The fabric must reflect a frame in its messages within a latency bound
       that the quiet time covers.
     - ``make model`` (``mutant_no_quiet_time``) only. The testbench's fabric
       cannot hold stale frames on the lanes across its own reset, so no run
       replays the sequence.
   * - C4
     - The fabric's buffer still holds frames when an init frame arrives. A
       limit of received frames plus the buffer size grants the held slots
       again, and the next frames overflow the buffer.
     - high
     - The fabric's limit is the frames received plus its free slots.
     - ``make model`` (``mutant_room_ignores_held``), test=reset_tx (a full
       fabric buffer at every restart)

Boundary budgets
================

The partition's core-side budgets were derived again from the top's
registers (plan, Partition port budgets). That change was read by a reader
with no part in it, with only the requirements, the plan and the change, who
worked a hold path at FF in ``shift`` through ``link_data``, a setup path at
SS through the distribution band, a hold path from a partition output into
the top, and what differs in ``shift``. B1 to B9 are the findings, with what
was done about each.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - The minimum of 25 ps rests on the top's link registers being clocked
       no more than about 6 ps before the partition's mean at FF, which one
       layout showed and no budget holds. A top register 17 ps early gives
       16.7 ps at the pin, and a partition signed off with no hold slack at
       25 ps then misses in the flat design.
     - high
     - No top-side budget was added. The top is timed through the
       partition's view, whose arcs at the link pins carry the partition's
       own hold requirement, so such a register fails the top's sign-off and
       is repaired there. The plan now says so.
     - the top's sign-off timing, the flat-timing script at FF in both modes
   * - B2
     - The arithmetic (31.6 ps, not 31.7, and 5.6 ps of skew) and the cell
       assumed behind the flop, which synthesis need not keep. Without it the
       floor is 26.0 ps, and the 4 to 6 ps between a block alone and flat
       then come out of the partition's own hold slack.
     - medium
     - The derivation no longer counts a cell behind the flop. The minimum
       stays at 25 ps and the partition's hold repair keeps 5 ps over it.
     - the flat-timing script at FF in both modes
   * - B3
     - Nothing keeps the link registers RVT. An SLVT flop would bring the
       earliest arrival to about 19 ps.
     - medium
     - None in the flow. The final netlist holds RVT link registers, and a
       faster one would fail the top's timing through the view, as in B1.
     - the top's sign-off timing, the flat-timing script
   * - B4
     - The maximum of 350 ps keeps 35 ps over one layout's worst input, and
       the components given for that input did not add up to it.
     - medium
     - The plan names the path (the ``link_data[102]`` register of
       ``u_port0``, an inverter and two small repeaters over about 50 um).
       The partition keeps 620 ps, which its first registers do not need,
       and the top's timing through the view holds the rest.
     - the top's sign-off timing, the flat-timing script at SS
   * - B5
     - The outputs' minimum of -30 ps was explained with 40 ps of offset and
       10 ps of cell and wire, which leaves out the capturing flop's hold
       time and the hold uncertainty.
     - low
     - The plan now gives about 25 ps of offset after those. The partition's
       outputs leave 50 ps or more after its clock, so the budget costs no
       buffer.
     - the partition's sign-off timing, the flat-timing script at FF
   * - B6
     - In ``shift`` the chains and the raw core reset keep the top pins'
       3 ns, although the wire from the east edge to an outer partition adds
       about 200 ps.
     - low
     - None. Both levels count from their own mean clock arrival, and the
       chain paths take tens of picoseconds of a 10 ns period.
     - the flat-timing script in ``shift``
   * - B7
     - The sign-off configuration names ``scan_in*`` and ``scan_out*`` for the
       core budget in ``shift``, while the constraints give each chain's pins
       the budget of its own clock.
     - low
     - None. All three chains come from the top's pins with the same 0 to
       3 ns, and each is timed against the mean arrival of its own clock.
     - the partition's sign-off constraint check
   * - B8
     - What else differs in ``shift``: open clock gates, ``link_ready``
       gated by the raw reset through the bypass, ``core_rst_n`` at 0 ps.
     - none
     - No failing case was found.
     -
   * - B9
     - The budgets' own arithmetic (620 ps, 370 ps, 35 ps over the worst
       input).
     - none
     - No failing case was found.
     -


Spare cells and metal revisions
===============================

The plan's section on spare cells and metal revisions changes the floorplan of
both levels and the RTL of the ID register. It was read by a reader with no
part in it, with only the requirements and that section, who worked an added
enable term in each control unit named there, a revision bit flipped from
0x0001 to 0x0002, and an ECO inside the partition that must also show in the
top's ID, against the synthesized netlists and a trial layout of the
partition. M1 to M7 are the findings. The revision field itself, the one RTL
change of release 1.3, has its row first.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M0
     - ``ID[15:0]`` was the constant 0x0001, which synthesis folds into the
       APB read mux, so a metal release could not be told from the base.
     - change
     - ``tm_revision`` in ``u_apb_regs`` takes each bit from one of a
       TIEHIx1 and TIELOx1 pair, which synthesis and layout keep. The ID
       still reads 0x544D0001.
     - test=apb and every bench run at both levels, ``make spares``
       (revision read from the layout), equivalence of both levels
   * - M1
     - All flops of a group ran on the clock of the group's anchor register.
       The framer register ``u_framer.payload_hold[12]`` lay 65.9 um from the
       nearest ``fab_tx_clk`` spare flop, over the 48.2 um bound, and the
       partition had two ``fab_rx_clk`` spare flops, too few for a two-flop
       synchronizer and a register.
     - high
     - Every clock with registers in a tile gets a flop of that group, each
       clock has at least four spare flops, each spare flop joins the nearest
       ungated leaf of its clock once the tree is built, and the bound is
       measured to the nearest spare flop of a register's own clock.
     - ``make spares`` at both levels
   * - M2
     - A hold term on a lane's transmit register needs one mux-capable cell
       for each of its 18 bits, which needs five groups out to 63.7 um for
       ``u_lane0``, and all four lanes need 72 such cells where the partition
       has 48.
     - medium
     - None in the layout. The plan states which changes the spares cover and
       that a per-bit change of a wide register without a shared enable needs
       a new base release.
     - plan, What the spares cover
   * - M3
     - A partition ECO whose new term comes from the top (a new APB control
       bit gating a framer enable) needs a new ``tm_port`` pin, which the
       frozen pins and pin order forbid.
     - medium
     - None in release 1.3, whose RTL and ports are frozen but for the
       revision field. The plan states that a new signal across the
       partition's edge needs a new base release.
     - plan, What the spares cover
   * - M4
     - The procedure changed ``ID_REVISION`` in the RTL in place, so a clean
       build of the ECO commit no longer rebuilt the base layout that the
       frozen check compares with.
     - medium
     - The RTL change goes into a patch in ``eco/`` that make applies to a
       copy, and the ECO has its own sign-off configuration with the same
       limits, a ``[frozen]`` table and its own targets.
     - plan, Metal-only ECO procedure
   * - M5
     - Stitching a spare flop into a chain by moving only the next flop's
       scan-in leaves its scan enable tied low, so it captures its data pin
       during shift and breaks the chain.
     - medium
     - The procedure also moves the flop's scan enable onto the nearest
       scan-enable buffer's net and keeps the flop in a chain of its own
       clock, and the scan shift check takes the new chain length.
     - plan, Ties, clocks, scan and keeping the spares
   * - M6
     - The spares were low threshold "like most of the logic", but nine in
       ten cells of each level are regular threshold after repair.
     - low
     - Spares are regular threshold, which also leaks least.
     - ``make spares`` (leakage)
   * - M7
     - The list of base layers left out SDT and BOUNDARY, and the frozen
       check compares cells and places, not mask layers.
     - low
     - The base layers are every layer of the map up to V0 with the cells'
       M1, and the ECO stage compares the GDS layer by layer with the base.
     - plan, Base and metal layers

Cases worked without a fault: the enables of ``cfg_trc`` and
``cfg_port_enable`` (one shared net, one AND2 and one INV), of the dequeue
scheduler's ``class_above`` and the buffer manager's ``free_head`` (shared
AND4 and AO32 nets, a gate each), of the framer's ``sequence_number`` and the
link control's ``quiet_count`` (one gate each), the revision flip (two
inverters of the read mux move from the tie-low to the tie-high nets), the tie
fanout and input counts, the 1% counts, and the spares kept through repair
with their flops on clock-tree leaves. The enables of the bank scheduler, the
segmenter and the read path's control were not worked in detail.
