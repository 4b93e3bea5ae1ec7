Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each
finding below was shown with its failing case. A second reading of the
plan added the cases S1 to S6. A reading of the changes that the first
layouts brought (a taller band, spread reorder groups, the top's own
clock trunk, result stages held mid-band, and skid registers behind the
lane ports) added L1 to L3. The change that fixed L2 and L3 was read again before its RTL
was written, which added L4 to L6. Every fix is in
the specification, and the last column names the bench run, protocol
model or flow run that covers it. The state of each run is in the README and the verification
plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With reads only and one head packet per lane, both heads name one channel in a quarter of the cycles, and the block moves at most 1.75 packets a cycle against 1.875.
     - high
     - Eight steering queues, one for each lane and channel. Each ``rq_`` port takes its two queues in turn, with a ready for each lane.
     - bench ``workload`` (figure at least 1,875); bench ``hazard`` (both lanes on one channel)
   * - R2
     - With one result head per partition, a lane finds no result in one cycle of eight and the crossbar moves 1.75 a cycle.
     - high
     - A result queue for each lane in each partition, ``rs0_`` and ``rs1_`` with their own handshake, reads issued only with room, oldest result first.
     - bench ``workload``; bench ``stall`` (one lane held not ready)
   * - R3
     - A reorder slot written at accept (tag) and at return (result) needs two writes per packet on one port and caps a lane at 0.5 packets a cycle.
     - high
     - The tag and slot travel with the packet. Each slot is written once, with valid bits in flip-flops.
     - bench ``workload``; tag check on every result in every run
   * - R4
     - A lookup of an index whose update is walking waits behind the other lane's backlog for about 270 cycles against a bound of 12, and a second update in the queue leaves the window search stale.
     - high
     - Lookups match the shadow's tags at intake, which cover every update until its last write has left. Queue regions for each lane. Bypass reads first at the shadow port.
     - bench ``shadow``; bench ``hazard``; message model (update, update, lookup)
   * - R5
     - A reset of one domain clears one FIFO side only. The other side sees phantom entries and replays writes, or reads never retire and the lanes stop.
     - high
     - Either reset clears both sides of the crossings, the sequencer and the issued reads. Lost reads retire with channel reset, and walks restart.
     - bench ``core_reset``, ``phy_reset`` and ``reset_sweep``
   * - R6
     - A row-cycle write has no safe path to the PHY guard, and a sampled multi-bit value can read 7 to 8 as 0.
     - medium
     - The row cycle travels through the command FIFO as a word, applied at push and at pop.
     - bench ``timing`` with the DRAM model's row-cycle check
   * - R7
     - The reorder SRAMs in one row at the band's center face their pins into each other under the result buses and put 30 mW under few bumps.
     - medium
     - One group of five for each lane, in the west and east halves, clear of the center, pin sides facing logic channels, and a denser grid over the groups.
     - first global route of the top; IR run of the top
   * - R8
     - About 550 ps of base insertion plus a 120 ps offset exceeds the 650 ps limit.
     - medium
     - Base insertion budgeted at 530 ps with derate. Each offset is capped at 650 ps less the measured base.
     - insertion and offset scripts on the routed layouts
   * - R9
     - Hold repair at the reorder SRAM inputs alone exceeds 7% of the top's cell area.
     - medium
     - Reorder SRAMs are clocked from the register tree at the latency of the registers that feed them.
     - hold-buffer area at the top's first placed and routed runs
   * - R10
     - A partition timed exactly to the PHY budgets leaves the strip's buffers no margin at the top.
     - medium
     - The partition's SDC adds a strip allowance, 40 ps on inputs and 85 ps on outputs since release 1.0.1, when the first allowances of 25 and 45 ps proved smaller than the strip's measured 31.5 and 72.9 ps.
     - flat timing on the ``dfiN_`` paths at SS and FF, which fails where the top's share exceeds the allowance
   * - R11
     - An update ack or a register read of a backlogged channel holds a later shadow hit of its lane for about 60 cycles.
     - high
     - Acks at steering. Channel register reads pass the overflow queue on a path of their own.
     - bench ``shadow`` (behind an update and a register read of a backlogged channel)
   * - S1
     - Queue regions for each lane lose intake order. An update queued behind a deep region is walked after a younger update of the other lane, and a queued lookup returns a newer entry than a later lookup of its lane.
     - high
     - Each packet gets an intake sequence number. An update enters the window only when the other region holds nothing older, and walks only when no older read or update of its index is in the window.
     - window model; bench ``hazard``
   * - S2
     - A reset asserted at the pin reaches the bits of one register at different times and captures part of a command.
     - high
     - Assertion is synchronized too, and no register has an asynchronous reset. Each FIFO side stops before its pointers are cleared.
     - bench ``reset_sweep``; the crossings check of the sign-off run
   * - S3
     - Read data from before a minimum-length reset returns after it and shifts every later result by one.
     - high
     - The minimum reset covers the longest read return (24 ``phy_clk`` cycles), and read data is discarded during reset.
     - bench ``phy_reset`` and ``core_reset`` at the minimum length
   * - S4
     - A PHY reset clears writes of a finished walk that are still in the command FIFO, and banks 13 to 15 keep the old entry.
     - high
     - A shadow entry is freed only when the PHY side reports that its bank-15 write has left. Unfinished updates walk again after the reset. After a core reset you must reload the table.
     - message model (reset during a walk); bench ``phy_reset``
   * - S5
     - A full shadow blocks an acknowledged update at the partition, and a later shadow hit of the lane waits behind it.
     - high
     - 32 shadow credits for each lane and channel at the top. An update is taken only with a credit.
     - bench ``shadow`` (update flood, then a hit)
   * - S6
     - A PHY reset returns the guard to its default row cycle while the core keeps the programmed one.
     - high
     - After a channel reset the core side sends the row cycle through the command FIFO before any other command.
     - bench ``phy_reset`` after a row-cycle write
   * - L1
     - The routed top's registers see 794 ps of ``core_clk`` at SS against 650 ps: the trunk and tree take about 440 ps to a partition pin against a budget of 240, and the partition's own tree 311 to 357 ps against 265. The way to the farthest partition pin is 866 um, not the 650 um of the plan.
     - high
     - Fixed at 40736c4. Both trees and the trunk take SLVT buffers; the partition's tree had been built from RVT ones. core_clk reaches the partitions' registers at 575 to 587 ps at SS (top 309 to 321 ps, partition 235 to 266 ps), 618 ps timed flat with derates, which leaves a 63 ps cap for offsets. The trunk's stops and the 866 um way are unchanged.
     - ``make clock-checks-block`` and ``make flat-timing`` on the routed layouts
   * - L2
     - Lane 0 sends an update of index X to channel c, three register reads of channel c, then a lookup of X, while lane 1 streams to channel c. The three reads wait ahead of the hit in the lane's steering queue and each costs a cycle at the alternating ``rq_`` port, so the hit returns in about 14 cycles, although no older lookup of its lane is outstanding.
     - medium
     - Fixed at 93eb114. A lane holds its request ready low after the last flit of an update or a channel register packet until that packet has left on ``rq_`` (L5), so no packet of its own lane stands ahead of a hit.
     - bench ``shadow``, case with three register reads against a stream (worst 10 cycles)
   * - L3
     - On the bench's shadow run with seed 33, a lookup of lane 0 that follows an update and a channel register read of its lane returns in 13 cycles: it waits two cycles at the ``rq_`` port (its lane's register read, then the other lane's turn) and two at the shadow port, where two update writes of the other lane go first. The RTL before the freeze gives the same hit when the other lane's sender pauses alike.
     - medium
     - Fixed at 93eb114. Every packet uses the shadow memory exactly three cycles after its ``rq_`` transfer, an update's write held two cycles, so packets never meet at the port. Walk reads take the free cycles, and after two cycles of waiting the intake holds ``rq_ready`` low once. The lane hold of L2 covers the ``rq_`` port.
     - bench ``shadow`` on seeds 33 to 40 (worst 10 cycles); window model (variant 5 breaks the bound)
   * - L4
     - The first form of the fix let the ``rq_`` port keep a lane after a packet that is not a lookup, and paused ``rq_ready`` for a walk read. With both readies low, the port reloads lane 0's head whatever the last lane was, so a pause hands the port to lane 0 in the middle of lane 1's run. Lane 1 sends an update and two register reads after lane 0's update and hit, while a walk read waits: lane 0's next lookup goes first, and lane 1's hit returns in 13 or 14 cycles.
     - high
     - Fixed at 93eb114. With neither lane ready, the port keeps its packet and lane, so a pause delays only that packet.
     - bench ``shadow``, hits during update walks (worst 10 cycles)
   * - L5
     - The first form's own cases break the bound: a register write behind the update gives 13 cycles, a run of five register packets of the other lane 14, and both lanes sending an update, three register reads and a hit to one channel at once 15. No arbitration at the ``rq_`` port alone can meet the last, since eight packets reach the port in four cycles.
     - high
     - Fixed at 93eb114, by the lane hold of L2 in place of the port's keep rule: at most one packet of each lane that is not a lookup stands ahead of any hit. Each update or channel register packet costs its lane about two cycles, and lookups nothing.
     - bench ``shadow``, cases with both lanes at once (worst 9), the other lane streaming register reads (9) and a register write ahead (10); window model (variant 7 removes the hold and breaks the bound)
   * - L6
     - A lighter intake rule that lets two packets that are not lookups of each lane stand ahead of a hit still misses with a walk in progress: each lane sends an update, a register read and a hit at once, a waiting walk read pauses ``rq_ready`` in the sixth packet's cycle, and the later hit returns in 13 cycles.
     - medium
     - Not taken. The lane hold of L5 allows one such packet, and every worst case counts one pause.
     - bench ``shadow``, hits as an update walk starts (worst 9 cycles)
