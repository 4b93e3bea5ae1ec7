Channel partition internals
===========================

The partition ``rlc_chan`` serves one channel. Packets arrive on ``rq_``
from the top, lookups are answered from the write shadow or from the
DRAM, and results leave on ``rs0_`` and ``rs1_``. This page fixes the
units and the words that pass between them. The ports of the partition
itself are in the interface specification.

Units
-----

=================== =================== ==========================================================
module              domain              function
=================== =================== ==========================================================
rlc_chan            both                the partition; instantiates the units, resets and scan ports
rlc_intake          core_clk            accepts ``rq_`` packets, passes update data to the shadow,
                                        matches lookups against the shadow tags, queues other
                                        arrivals in the overflow queue (two regions of 64), pauses
                                        ``rq_ready`` for a waiting walk read
rlc_window          core_clk            ``WINDOW_DEPTH`` entries of pending reads and updates,
                                        searched by index on every arrival, ordering rules below
rlc_bank_select     core_clk            per-bank row-cycle timers, the one-cycle claim loop,
                                        update walks over banks 0 to 15, refresh scheduling,
                                        pushes command words
rlc_shadow          core_clk            64 x 256 update data in one SRAM, index tags and age order
                                        in flip-flops, port arbitration
rlc_return          core_clk            matches read data to issued reads, merges bypass results,
                                        one result queue for each lane, drives ``rs0_`` and ``rs1_``
rlc_chan_regs       core_clk            TIMING, REFRESH and the ECC counters
rlc_ecc_encode      core_clk            256 bits into four (72,64) words, combinational
rlc_ecc_decode      core_clk            four words and their syndromes into 256 bits with corrected
                                        and uncorrectable flags, combinational; the syndromes are
                                        formed by a second encoder ahead of the return register
rlc_cmd_crossing    core_clk, phy_clk   asynchronous FIFO of command words, 8 deep, Gray pointers
rlc_ret_crossing    phy_clk, core_clk   asynchronous FIFO of return words, 8 deep, Gray pointers
rlc_phy_seq         phy_clk             pops command words, row-cycle guard, drives ``dfi_``,
                                        captures read data in order, reports writes that left
rlc_sram_2p_128x64  core_clk            wrapper of ``fakeregfile_128x64`` with its clock gate
rlc_sram_1p_64x256  core_clk            wrapper of ``fakeram7_64x256`` with its clock gate
rlc_clock_gate      any                 wrapper of the kit's integrated clock gate
rlc_sync            any                 two-stage synchronizer of one or more bits
rlc_reset_sync      any                 synchronizer of a reset, assertion and release
=================== =================== ==========================================================

Command word
------------

One word moves from the bank selector to the PHY sequencer through
``rlc_cmd_crossing``. It carries a slot 0 command, a slot 1 refresh, a
new row cycle, or any of them together. The sequencer applies a new row
cycle before the commands of its own word. Fields are listed from bit 0
upward, 329 bits in all.

========== ======= ====================================================
field      width   meaning
========== ======= ====================================================
rw_valid   1       slot 0 command present
rw_write   1       slot 0 command is a write
rw_bank    4       bank
rw_addr    18      entry address
rw_data    288     encoded write data
rw_last    1       the write to bank 15 of an update
rw_id      6       shadow entry of the update
ref_valid  1       refresh present
ref_bank   4       bank to refresh
tim_valid  1       new row cycle present
tim_rc     4       row cycle in phy_clk cycles, at least 3
========== ======= ====================================================

Return word
-----------

One word moves from the PHY sequencer to the core side through
``rlc_ret_crossing``, 296 bits from bit 0 upward. The core side takes a
word in every cycle in which one is present, so this crossing never
applies back pressure. Read data can't be held at the DRAM.

========== ======= ====================================================
field      width   meaning
========== ======= ====================================================
rd_valid   1       read data present, in command order
rd_data    288     read data as the PHY returned it
wr_done    1       the write marked rw_last has left on ``dfi_``
wr_id      6       its rw_id
========== ======= ====================================================

Resets inside the partition
---------------------------

``core_rst_n`` alone resets every unit. ``phy_rst_n`` alone resets the
PHY sequencer and both crossings. The raw pins are combined into a
channel reset ``core_rst_n & phy_rst_n``, which ``rlc_reset_sync`` takes
into each domain. Each crossing stops its own side (no push, no pop)
in the first cycle in which its side's channel reset is seen, and
clears its pointers only eight cycles of its own clock later, so that
the other side has stopped before a pointer moves back. On the core
side, the window retires every issued read with status channel reset,
marks every update whose ``wr_done`` has not arrived for a new walk from
bank 0, and pushes a row-cycle word before any other word once the
crossing runs again.

Window ordering
---------------

Each packet taken by the intake gets an intake sequence number. An
update is admitted from its queue region to the window only when the
other region holds no packet older than it. An update starts its walk
only when no older read or update of its index is still in the window,
and a read never waits for an update. An update keeps its window entry
until the ``wr_done`` of its write to bank 15 arrives. A lookup that reaches the window
has missed the shadow at intake, so no update of its index was in
flight when it arrived. A shadow entry is freed, and its credit
returned, when the ``wr_done`` of its update has arrived and no bypass
read of the entry is still on its way to the port.
Intake sequence numbers are given at the channel's intake, because that
is where the order of two updates of one index is decided.

Shadow port
-----------

The shadow memory has one port. Every packet that uses it uses it
exactly three cycles after its transfer on ``rq_``, and the partition
takes at most one packet a cycle, so two packets never want the port in
the same cycle and no read waits.

=================== =================================================================
packet              use of the port in the third cycle after its transfer
=================== =================================================================
update              writes its data, held for two cycles behind the intake register
lookup, shadow hit  reads the entry that its index matched
configuration read  takes the cycle without using the memory
lookup, miss        none
configuration write none
=================== =================================================================

An update's index tag is still recorded on arrival, so a lookup right
behind it hits, and its read follows the write by at least a cycle. A
walk can't read an entry before its write either, because the update
enters the window only after its descriptor stage.

A walk read takes a cycle that no packet uses. Once it has waited two
cycles, the intake holds both bits of ``rq_ready`` low for one cycle,
which leaves the port free three cycles later. This happens at most once
for each update walk, and it delays only the packet that the top then
offers.
