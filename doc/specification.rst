Lookup controller specification
===============================

The lookup controller serves one lookup pipeline of a line-card packet
processor, and the chip carries two of them. It takes one-flit lookups,
table updates and configuration packets on two 64-bit request lanes,
reads 288-bit entries from four RLDRAM3 channels, and returns 256-bit
results in request order on two result lanes. Every entry is stored in
all 16 banks of its channel, so a read can go to any bank that is past
its row cycle. The block is built in ASAP7 for a 1.11 GHz core clock.

What you see at the ports, the packet formats, the registers, the
ordering rules and the resets are in the interface specification. The
partition's units and the words between them are in the partition
internals. This page gives the structure, the sizes and margins, the
floorplan and the clocking.

Levels
------

============ ============ =========== ============= ============ ============ =====================================
level        module       instances   first plan    synthesized  routed       SRAMs
============ ============ =========== ============= ============ ============ =====================================
top          rlc_top      1           25,000        44,448       73,074       10 x fakeregfile_128x64 (reorder)
partition    rlc_chan     4           67,000        87,014       107,679      1 x fakeregfile_128x64 (overflow
                                                                              queue), 1 x fakeram7_64x256 (shadow)
============ ============ =========== ============= ============ ============ =====================================

The partition is hardened once and placed four times as ``u_chan0`` to
``u_chan3``. Its sizing parameter ``WINDOW_DEPTH`` accepts 12 to 56. The
rule was to set it to the value that brings the synthesized partition
nearest 67,000 cells, which is 12, but 12 misses the workload's 1,875
results per 1,000 cycles, so it stays at 48. ``rlc_top`` instantiates
the partition with no parameter override.

The table gives the measured sizes in place of the first plan's. The
cells are those of synthesis and of the routed layouts (clock trees,
port, repair and hold buffers included, taps and fill left out) of
commit ``5c4c769``. The block holds 392,504 cells after synthesis and
503,790 once routed, against the 290,000 first planned. The result pool
and the crossings hold most of the partition's 30,127 flip-flops at
every window depth (run record of the window depth).

Data flow
---------

A request flit enters a lane's input register, or the skid register
behind it while the input register waits. The lane intake decodes the
header in the input register, collects the five flits of an update,
allocates a reorder slot and hands the packet to steering. Steering
keeps eight queues, one for each lane and channel, so a lane stalls only
when its own queue for the target channel is full. Each partition's
``rq_`` port takes its two queues in turn. Updates and configuration
writes are acknowledged when their steering queue accepts them, because
every later packet of the lane to that channel follows them in order.

In the partition, the intake writes update data into the write shadow
and matches each lookup against the shadow's index tags. A hit is
answered from the shadow at once. Other packets enter the transaction
window, or wait in the overflow queue while the window is full. The
bank selector picks a bank for the chosen window entry in one cycle,
walks each update through banks 0 to 15, and schedules refresh. Command
words cross to ``phy_clk`` through an asynchronous FIFO, and the PHY
sequencer drives the ``dfi_`` port with a row-cycle guard of its own.
Read data crosses back, is corrected, matched to its read and queued
for its lane on ``rs0_`` or ``rs1_``.

At the top, one 4:1 crossbar for each lane takes the partitions'
results, the lane's oldest first, into the lane's reorder buffer. The
buffer releases results in acceptance order into the lane's output
register, with a skid register behind it.

The budgets of the lane ports leave the block about half of the cycle,
so a lane's valid and a result lane's ready pass only a few gates before
a register. The valid loads only the valid bits of the input and skid
registers and the lane's ready. The result lane's ready loads only the
output register, the valid bits of the output and skid registers and
the register that releases the result's slot. A result enters the
output stage whenever the skid register is empty, and the intake
decodes, allocates slots and counts from its own registers. The intake
therefore sees a slot come back a cycle after the transfer of its
result. It keeps its ready for both cases, and the registered release
picks one, so that the lane accepts in the same cycles as if it saw the
transfer at once.

Sizes
-----

=========================== =========== ==============================================================
item                        size        reason
=========================== =========== ==============================================================
reorder slots               128 a lane  results in flight from accept to release; at 0.94 results a
                                        cycle a lane can hold a mean of 136 cycles, against about 40
                                        from a read's issue to its return plus queueing
reorder SRAMs               5 a lane    a slot holds 256 + 16 + 4 = 276 bits in 5 x 64
steering queues             8           one for each lane and channel (design review, finding R1)
overflow queue              128         two regions of 64, one for each lane (finding R4)
transaction window          48          ``WINDOW_DEPTH``, pending reads and in-flight updates
write shadow                64          32 credits for each lane, held at the top
command FIFO                8           covers the crossing's synchronizer delay at full rate
return FIFO                 8           popped every core cycle, so it never fills
scan chains                 8 a         six on ``core_clk`` and two on ``phy_clk`` in each partition,
                            partition   four of the top's own; 36 at the top's ports
=========================== =========== ==============================================================

The shadow needs no more than 64 entries because an update holds its
entry only from intake until its last write has left, which is about 45
cycles at the full write rate of one burst each ``phy_clk`` cycle. The
credits split the entries evenly between the lanes, so an update that
the top has taken never waits at the partition for a free entry.

Throughput
----------

One BL4 read occupies the 72-bit data bus for one ``phy_clk`` cycle, so
the four channels can return at most 4 x 900 / 1,876 = 1.919 results
per core cycle. The required 15 results every 8 core cycles is 1.875,
97.7% of that, so each channel must issue a read in nearly every
``phy_clk`` cycle. Refresh goes in slot 1 and costs no data-bus time.
Two lanes with one head packet each would name the same channel in one
cycle of four and hold the block to 1.75 results a cycle, so steering
keeps a queue for each lane and channel. For the same reason each
partition returns results on a port for each lane.

The 128 reorder slots of each lane carry the full rate only while the
time from a read's issue to its return stays under about 60 core
cycles. The PHY's longest read latency of 24 ``phy_clk`` cycles (45 ns)
with the two crossings takes it past that, and the block then returns
about 1,850 results per 1,000 cycles, short of the 1,875 required. The
integration notes list this miss.

Shadow-hit latency
------------------

A lookup that hits the shadow must return within 12 cycles of its
accept when no older lookup of its lane is outstanding. The path takes
9 cycles. The table numbers the rising edges of ``core_clk`` from the
one that transferred the header, and gives the register that each edge
loads.

====== ===============================================================
edge   stage
====== ===============================================================
0      header transferred into the lane input register
1      ``rq_`` register at the top, after decode, reorder slot and
       steering
2      partition intake register, the transfer on ``rq_``
3      shadow tag match by index
4      shadow read address
5      shadow memory read
6      bypass result into the ``rs0_`` or ``rs1_`` register
7      result stage of the top, beside the partition for the near lane
       and near the middle of the band for the far lane
8      lane output register, through the crossbar and the reorder head
       bypass
9      result transferred on ``resL_``
====== ===============================================================

The result stage lets the far lane's results cross the band in a cycle
of their own. A lane holds its ready low after an update or a channel
register packet until that packet has left on ``rq_``, so no packet of
the hit's own lane waits ahead of it there. The other lane's packet can
take the ``rq_`` port for one cycle. Every packet uses the shadow port
exactly three cycles after its transfer, so the hit never waits at the
shadow port. A walk read that has waited two cycles holds ``rq_ready``
low for one cycle, which can delay the hit by one more. The worst case
of a lone hit is therefore 10 cycles without a walk pause and 11 with
one. The bench's latency run measures eight seeds and the directed
cases, with the other lane streaming lookups, updates or register reads,
both lanes sending at once and update walks in progress, and it reached
10 cycles in every one of them.

Boundary budgets
----------------

The top's registers that drive ``rq_`` stand in the north band, 60 to
130 um from the partition's north edge, and so do the result stages that
capture ``rs0_`` and ``rs1_`` for the near lane. The far lane's result
stages are held near the middle of the band, about 210 um from the
partition's pins.
The partition's SDC gives the ``rq_`` inputs 40% of the core period
(360 ps) as the outside delay, which leaves the top a clock-to-output,
about 130 um of buffered wire and 120 ps of skew. The results on
``rs0_`` and ``rs1_`` leave the partition straight from flip-flops and
feed the top's result stages and the crossbar grant behind them, so they
get 500 ps outside and the partition keeps under 150 ps of its own. The
ready signals (``rq_ready``, ``rsL_ready``) feed selection logic at the
top and get 450 ps.

The PHY budgets count from the clock pin edge, because the PHY launches
and captures on its own clock at that pin. At the top no register stands
between a ``dfiN_`` port and its partition, only the south strip's port
buffer and the ``phy_clkN`` buffer. The partition therefore times its
``dfi_`` ports against allowances above the limits.

========= ========== ============ ==========================================================
port      limit      partition    allowance
========= ========== ============ ==========================================================
input     750 ps     790 ps       40 ps for one strip port buffer and 5 um of wire
output    660 ps     745 ps       85 ps for the ``phy_clkN`` buffer and one strip port buffer
========= ========== ============ ==========================================================

The clock buffer delays the partition's launch for an output, so it
counts against the output budget. For an input it delays capture, which
helps setup, and it is not credited. The minimum delays are 0 ps, so
the partition meets hold at its PHY inputs against its own ``phy_clk``
insertion.

The allowances come from the flat timing of the release 1.0 layouts at
SS with derates. There the top took up to 31.5 ps of an input and
72.9 ps of an output. Of the output's share, ``phy_clkN`` takes 24.8 ps
to the partition pin (the PHY's driver and a BUFx12f), and the port
buffer, a BUFx2 into the 5 fF load, takes 45 ps. The PHY paths keep
over 400 ps of slack at both levels, so the strip keeps its small port
buffers and the partition takes the larger allowance. A faster port
buffer would not bring the output under 45 ps, because the clock alone
takes more than half of that.

Clocks
------

=========== ========= =================== ================= =============================
clock       period    setup uncertainty   hold uncertainty  insertion limit
=========== ========= =================== ================= =============================
core_clk    900 ps    27 ps               8 ps              650 ps from the block pin
phy_clk0..3 1,876 ps  56 ps               8 ps              380 ps from the partition pin
shift mode  10 ns     as above            8 ps              as above
=========== ========= =================== ================= =============================

The five clocks are asynchronous to each other. Skew is limited to
60 ps inside a partition and 120 ps across the block, apart from
scheduled offsets listed in the offset table, none over 120 ps.

``core_clk`` enters on the west edge at the southwest corner. Its trunk
runs east along the south strip to the center channel, north up that
channel on M7 to a root in the band at the block's center, and then
splits in a balanced tree to the four partition pins and the band's leaf
clusters. The trunk takes double width and spacing on M6 and M7. The
path to the farthest partition pin is about 650 um. Scheduled offsets
only add delay to a leaf, and the 650 ps limit has no exception for
them, so the base insertion is budgeted at 530 ps with the 5% derate:
about 240 ps to the partition pin and 265 ps inside the partition. An
offset may then be at most 650 ps less the measured base, and the offset
table states that cap. The reorder SRAMs are clocked from the register
tree's leaves at the latency of the registers that feed them, to keep
their hold repair small.

The trunk has four BUFx16f stops about 88 um apart in the strip. The
channels have no rows, so the trunk climbs the middle channel as one
wire to a stop at the band's south edge, and the root buffer stands at
the band's center. Only the root net goes to the tree builder. Each
reorder SRAM's clock gate stands at the SRAM's clock pins with a BUFx6f
after it, and the tree builder counts the delay of both when it
balances the SRAM pins against the registers. The partition pins are
balanced against each partition's insertion from its timing view, which
is written without the partition's own derates because the top's
constraints derate the view's arcs like any cell's.

Both levels build their trees from SLVT buffers, and the trunk, strip
and gate buffers are SLVT too. With RVT buffers, which the tree builder
picked when given no list, the partition's tree took 311 to 357 ps at
SS against its 265 ps budget.

The RTL places clock gates on the reorder SRAMs, the window's entry
groups, the result pool's entries, the shadow and intake SRAMs and each
storage row of the two crossings. In the partition, synthesis also gates
the clock of every register group that shares an enable, from 8 to 64
bits a gate (225 gates over 5,666 bits). The top has no inferred gates,
because the tree builder balanced their branches apart from the root and
the lane port registers then lay up to 79 ps off the ports' mean
arrival. Every gate takes ``scan_en`` on its test input. After the tree
the scan chains are ordered again so that each gate's flip-flops follow
each other, because a shift link between two gates' branches loses the
common clock path and needs a hold buffer.

Each ``phy_clk`` tree serves only the PHY-domain registers in the
partition's south third. At the top each ``phy_clkN`` port gets one
buffer in the south strip.

Scheduled offsets are planned for three paths: the window search, the
overflow-queue read into the window, and the shadow read into the
bypass. They are applied after the tree by buffers on the leaf nets.

Floorplan
---------

The outline is about 3:1 (2.87:1). The four partitions sit in a row along the
south edge, and the top logic and reorder SRAMs in a band along the
north edge. The plan's first outline gave each partition 126 um for
67,000 cells. The first syntheses gave 88,000 cells and 16,800 um2 of
cells and SRAMs, so each partition is 168.768 um square, which holds
them at 62% of its core (60.6% with every scan flop counted at the size
of the flop that it replaced). Every size and offset is a multiple of
0.576 um, the common pitch of M2 to M7, so that the partition's pins fall
on the top's tracks.

=============== ================== ======== ================ ==============================================
region          x (um)             y (um)   size (um)        content
=============== ================== ======== ================ ==============================================
block           0                  0        706.752 x        2.87:1
                                            246.528
south strip     0                  0        706.752 x 5.184  PHY port buffers, ``phy_clkN`` buffers, the
                                                             ``core_clk`` entry buffer and trunk repeaters
partitions      0, 179.136,        5.184    168.768 square   10.368 um plain channels between them
                358.272, 537.408
north band      0                  173.952  706.752 x        lane logic, steering, crossbar, result stages,
                                            72.576           reorder buffers
=============== ================== ======== ================ ==============================================

Both outlines are fixed from the RTL freeze on, and sign-off holds each
level to its die area. The partition's die is 168.768 um square (28,483
um2): its core, 1.08 um inside each edge, is 166.608 um square, and the
16,800 um2 of cells and SRAMs at 62% need 27,100 um2 of it. The block's
die is 706.752 x 246.528 um (174,234 um2, against at most 175,600 um2):
four partitions in a row with three channels of 10.368 um, under the 12
um limit, rounded up to the 1.728 um pitch, and in height the 5.184 um
strip, a partition and the 72.576 um band.

Inside a partition, requests flow from north to south and results back
north. The intake and the overflow-queue SRAM sit against the west edge
in the north third, mirrored so that the SRAM's pins face east. The
window and the bank selector fill the middle. The shadow SRAM sits
against the east edge at mid-height, with its pins facing west toward
the window and the return path. The ECC, the two crossings and the
PHY-domain logic fill the south third under the ``dfi_`` pins.

In the north band each lane has one group of five reorder SRAMs against
the north edge, lane 0's in the west half and lane 1's in the east half,
clear of the center. Every signal pin of these SRAMs is on M4 along one
33.6 um side. Each group is spread along the north edge in two
back-to-back pairs one bump column (50 um) apart, with the fifth SRAM
facing the nearer pair, so that every pin side faces at least 33 um of
open band. The lane's crossbar and reorder logic sit at those pins, and
the lane ports are on the north edge above their group. The core's M5
straps stop 2 um short of every reorder SRAM, so that their via stacks
to the rails leave the pins room.

Four result buses of about 280 bits cross the center of the band, and
each lane's crossbar gathers four of them under its SRAM group. The band
is 72.576 um tall. The first global routes of the top decided both
sizes. A band of 60.48 um with the five SRAMs of a group 10 um apart
overflowed 79,270 gcell edges, almost all horizontal and under the two
groups. A band of 72.576 um brought that to 21,064, and spreading the
groups to 11,929, which detailed routing cleared except at pins that a
supply strap hemmed in. The outline is therefore 2.87:1 rather than 3:1.

The partitions route M1 to M6. The top routes M2 to M7 in the band and
the strip, and only M7 over the partitions. M8 and M9 carry power.

Power
-----

Each partition has M1 and M2 rails, M5 vertical and M6 horizontal
straps, its supply pins on M6, and M5 straps over its SRAMs' M4 pins.
The top adds M7 straps that join the partitions' M6 pins and the band's
grid, and a mesh on M8 and M9. The block is fed from the chip's bumps,
each rail at a 50 um pitch, taken as sources on M9. The 3% static drop
for each rail is shared, 2% at the top and 1% inside each partition,
because the drops of the two levels add. For the analysis each 128x64
SRAM draws 3 mW and the 64x256 draws 6 mW. Each reorder SRAM group draws
15 mW in about 1,400 um2, so the grid is denser over the two groups:
the M5 straps are tripled over them, and each reorder SRAM has M7
straps of its own at a 2.88 um pitch, joined to M6 and M8, because the
core's M7 pitch of 10.8 um leaves an 8.36 um wide SRAM with one pair or
none.

The SRAMs' Liberty views are typical only, so every SRAM carries a 10%
derate, and figures that rest on these views are estimates.

Resets and test
---------------

Each domain has its own reset, asserted low at the pin at any time. It
is taken into every domain that it affects by ``rlc_reset_sync``, which
passes assertion and release through two flip-flops, and the logic uses
the result synchronously. The kit's scan flip-flops have no
asynchronous reset, and a reset that reached some flip-flops of a
register a cycle before others could capture part of a command. Either
reset of a channel clears both sides of its crossings. Each side stops
first and clears its pointers eight cycles later, so that the other side
never sees a pointer move back.

The minimum length of each reset is 100 ns with every clock running.
That covers a synchronizer in each domain (about 4 ns), the 24
``phy_clk`` cycles (45 ns) in which read data from before the reset can
still return and must be discarded, and one row cycle of at most 15
``phy_clk`` cycles (28 ns), so the first command after the reset keeps
the row cycle against the last one before it.

Scan is full, with chains that never mix clock domains. The kit's scan
flip-flop has only an inverted output, so chains invert. ``scan_en``
enables shift and the clock gates' test inputs. ``test_mode`` makes the
reset synchronizers pass the reset pins straight through. Both are held
at 0 in the functional mode. The shift mode runs every clock at 10 ns.

The tester follows this scan protocol:

1. With every reset pin low, raise ``test_mode`` and keep it high for
   the whole test.
2. Raise every reset pin and ``scan_en``, then run every clock at 10 ns
   for as many cycles as the longest chain has flip-flops. The reset
   pins stay high for as long as ``scan_en`` is high.
3. Lower ``scan_en`` at least one period before a capture edge, and give
   the capture edges. In these cycles the reset pins are inputs of the
   logic like any other, and the tester changes them, like every input,
   in step with the 10 ns clock.
4. Raise ``scan_en`` again, with every reset pin high, and shift the
   response out while the next pattern shifts in.
5. To leave the test, lower every reset pin, then ``test_mode``, and
   give each reset its minimum length with every clock running.

The shift mode's constraints therefore hold the reset pins high, like
``test_mode`` and the scan flip-flops' SE pins, and time no path from
them. They hold the clock gates' test pins at 0 in the timer, where a
constant 1 would disable the gates' arcs for the rising clock, so that
every register behind a gate is timed in this mode too. The 900 ps
bound on the reset pins belongs to the functional mode, where the pins
change at any time. The capture cycles are not a timed mode. They run
at 10 ns, and the longest path from a reset pin through both levels,
timed flat, took 1.24 ns at SS on the layouts of commit ``40736c4``.

Implementation targets
----------------------

================================ =====================================================
target                           value
================================ =====================================================
setup and hold                   met at SS (0.63 V, 100 C) with 5% OCV, hold also at FF
insertion delay                  ``core_clk`` 650 ps from the block pin, each PHY clock
                                 380 ps from its partition pin
skew                             60 ps in a partition, 120 ps across the block
hold buffers                     under 7% of cell area at each level
static IR drop                   3% for each rail, 1% in a partition and 2% at the top
SLVT cells                       at most 28% of a level's cells
partition utilization            62% at the floorplan
================================ =====================================================

Hold repair after the clock tree pads with the kit's delay cells
(HB1xp67 to HB4xp67), which give more delay for their area than BUFx2,
so that the scan and SRAM inputs stay within the hold-buffer limit.
Other steps may not use them, because setup and slew repair would
otherwise take them as port buffers and rebuffers.

RTL freeze
----------

The RTL is frozen at commit ``83b2ac5``, whose last change moved the lane
ports' ready and valid off the top's deep logic after the first routed
top missed setup on them. From that commit on, an RTL change needs a
reason from a report, a review or a failing test, and the change and its
reason are recorded in ``runs/``. The bench's coverage of lines and
branches is checked in CI from the freeze on.
