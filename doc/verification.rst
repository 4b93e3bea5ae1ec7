Verification of the lookup controller
=====================================

The testbench ``rlc_tb`` drives ``rlc_top`` only through its ports and checks
every result and every DRAM command against the interface specification. It
holds one instance of the block, four RLDRAM models and a reference model,
and it chooses its test with ``+test=NAME`` and its random seed with
``+seed=N``. The core clock period comes from ``+period_ns`` and defaults to
0.9 ns. The four PHY clocks run at 1,876 ps with different phases that are
not aligned to the core clock. ``+phy_ps=P0,P1,P2,P3`` sets the period of
each PHY clock in picoseconds. Every wait that the bench counts in PHY
cycles uses the period of its own channel.

Structure
---------

========================== ==========================================================
file                       content
========================== ==========================================================
``tb/rlc_tb.sv``           lane drivers, result monitors, scoreboard, resets, tests
``model/rlc_ref_model.sv`` register map, the SEC-DED code, and the version order of
                           every entry and register
``tb/rlc_rldram_model.sv`` the two devices of one channel behind the ``dfi_`` port
========================== ==========================================================

The bench drives its inputs a quarter of a core cycle after each rising edge
and samples the outputs just after that, so every transfer is decided from
values that hold across the edge. Each lane has a queue of packets that the
driver offers flit by flit, with random gaps where a test asks for them. The
fields that an opcode ignores carry random bits. When a lane has no packet
waiting, a test can let it draw random packets from a mix of lookups,
updates, configuration writes and reads, and bad requests.

The scoreboard keeps the packets of each lane in the order in which their
headers were accepted and matches each result to the oldest one, so a
result with the wrong tag, status or data, a missing result or an extra one
fails the run. It also checks in every cycle that a waiting result holds its
valid, data, tag and status until the transfer, that ``ready`` and ``valid``
are low during a core reset, and that no lane holds more than 128 packets.
The driver sets ``reqL_valid`` last and fails the run if ``reqL_ready``
changes with it.

Reference model
---------------

Every update carries unique data, so a returned entry names the update that
wrote it. The model keeps, for each index, the versions written so far and
the order between them that is already known. Same-lane order, the initial
content, and results seen before a later header give that order. Each lookup
result must match one version whole. It must not be older than the newest
update of its own lane, than any version already returned on either lane
before its header, or than the last version its lane returned for that
index. It must not come from an update whose header arrived after the
result. The model then adds what the result shows to the order, so that a
later result that contradicts it fails. SCRATCH, TIMING and REFRESH are
checked in the same way. BAD_REQUESTS and the ECC counters must lie between
the counts the bench can prove before the read was accepted and after its
result.

The drain rule closes every run except the workload. The bench waits for
3,100 idle cycles, reads all 16 banks of every entry written in the run from
the DRAM models, and requires that they are equal, decode without error and
hold a version that nothing newer can follow. It then looks up every such
entry, on alternate lanes, and checks that the newest version comes back.

DRAM model
----------

Each channel model stores every bank sparsely, starts at zero, and returns
read data after its read latency in command order. The latency is a
parameter with a default of 12 cycles. The tests other than the workload
set it from 4 to 24 for each channel while no read is pending. The model
can also draw the latency of each read from 4 to 24 cycles. A read then
returns no earlier than the cycle after the read before it, so the data
stay in command order and no read waits more than 24 cycles. The model
counts every time in cycles of its own ``phy_clkN`` and samples the pins
again at 80% of the measured period. It reports these faults at the pins.

================================ ============================================================
check                            condition
================================ ============================================================
row cycle                        two commands to one bank, in any slots, closer than the row
                                 cycle in force
refresh order and timing         a refresh out of bank order, more than 32 cycles late or
                                 early against its schedule, a missing one, or any refresh
                                 while REFRESH is 0
write order                      a write to bank b > 0 without the same data written to bank
                                 b - 1 before it
commands in reset                a command while the channel has been in reset for four
                                 cycles or more
stable outputs                   a command or write data that changes away from the rising
                                 edge of ``phy_clkN``
unknown values                   X on a valid, or on the fields of a valid command
================================ ============================================================

The bench gives the model the row cycle and refresh interval in force. After
a TIMING or REFRESH write, it keeps the lower row cycle and turns the refresh
check off until a later configuration read of the same channel on the same
lane has returned, plus 30 PHY cycles, so the write has certainly reached the
channel. The refresh check then restarts from the next refresh, and the
schedule of every later refresh is counted from that one. Resets turn
the refresh check off until 60 PHY cycles after they end.

Runs
----

The bench runs once for each of these lines of plus arguments.

========================================================================= =============================================================
plus arguments                                                            what the run checks
========================================================================= =============================================================
``+test=workload``                                                        lookups only on both lanes every cycle, both result lanes ready,
                                                                          half of them to preloaded entries; throughput measured over 10,000
                                                                          cycles after a 2,000-cycle ramp with every read returned after
                                                                          24 cycles, with latencies drawn from 4 to 24, and then with every
                                                                          read returned after 4 cycles, where it must reach 1,875 results
                                                                          per 1,000 cycles; reads spread over all 16 banks of every channel
``+test=mixed +seed=1``                                                   random lookups, updates, configuration writes and reads of top
                                                                          and channel registers, bad opcodes, unmapped addresses and
                                                                          writes of read-only registers, with gaps and results held back
``+test=hazard +seed=2``                                                  shadow credits first (below), then lookup and update of one index
                                                                          in either order, in one lane and across lanes, two updates of one
                                                                          index, update-update-lookup, random traffic on eight indexes,
                                                                          lookups of indexes queued behind a deep region of the other lane,
                                                                          96 updates of 48 indexes per channel with lookups of them from
                                                                          both lanes, so that every shadow entry is used, and shadow entries
                                                                          reused while hits of them are in flight (below); shadow credits
                                                                          again at the end
``+test=shadow +seed=33 +seeds=8``                                        the shadow-hit bound (below) for seeds 33 to 40, the directed
                                                                          cases, and the exact latency of a hit on an idle block for
                                                                          every lane and channel
``+test=stall +seed=4``                                                   each result lane in turn held not ready for 6,000 cycles while
                                                                          both lanes offer; the other keeps 90% of the rate it had alone,
                                                                          and the held lane stops at exactly 128 packets. Then bursts of
                                                                          40 lookups to a channel with read latency 4 behind one to a
                                                                          channel with latency 24, both result lanes held while both lanes
                                                                          offer lookups of one channel and its PHY is reset, for every
                                                                          channel, and 120 lookups of one lane offered while every PHY is
                                                                          in reset for 150 ns, with the other lane running
``+test=ecc +seed=5``                                                     single errors in data and check bits, double errors, single and
                                                                          double errors in different words, all banks or one bank, after
                                                                          preload and after an update walk; then, in every channel, each
                                                                          of the 288 bits alone and each data bit with each check bit of
                                                                          its word; status, data and both counters
``+test=timing +seed=6 +phy_ps=1874,1878,1876,1876``                      TIMING raised and lowered under traffic, including a value under 3,
                                                                          and REFRESH changed and stopped, and set to 2 and 3 cycles, with
                                                                          read latencies 4 to 22, then the refresh phase (below) with
                                                                          channels 0 and 1 off the nominal PHY period
``+test=config +seed=7``                                                  every register address read after reset, written and read back,
                                                                          every bad opcode, BAD_REQUESTS, SCRATCH written from both lanes
``+test=core_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8``    core reset alone, with results held, with every PHY reset, and
                                                                          overlapping one PHY reset; the table is reloaded after each
``+test=phy_reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9``     each PHY reset alone, all together, overlapping, and during an
                                                                          update stream, with a row cycle of 12 that the PHY side must
                                                                          receive again after each reset, then two rounds of shadow
                                                                          credits in each channel's PHY reset (below)
``+test=reset_sweep +seed=10 +verilator+rand+reset+2 +verilator+seed+10`` PHY resets swept over 16 consecutive core cycles after an update,
                                                                          and core resets over 6
``+test=mixed +seed=12 +verilator+rand+reset+2 +verilator+seed+12``       the mixed run again with other packets, from a random state
========================================================================= =============================================================

Refresh phase
-------------

The block must count the refresh interval in cycles of each channel's own
``phy_clkN``. The five clocks are asynchronous, so a schedule paced from
``core_clk`` at the nominal ratio drifts on a PHY clock that is off its
nominal period. At 1,874 or 1,878 ps it drifts by 0.27 cycles a refresh at
REFRESH 256 and passes 32 cycles after about 30,000 PHY cycles.

The timing run ends with a phase in which the bench lets every update walk
end, writes TIMING and REFRESH of every channel, and waits until the refresh
checks of all four channels have restarted. It then runs every PHY clock for
35,000 cycles with no traffic, prints the worst lateness and earliness of
each channel's refreshes against the model's schedule, and fails a channel
whose check covered fewer refreshes than the phase holds, less two. These
plus arguments change the phase.

========================== ============================================================
plus argument              effect
========================== ============================================================
``+refresh_phase=N``       length in PHY cycles, 35,000 by default
``+refresh_value=N``       REFRESH during the phase, 256 by default
``+row_cycle=N``           TIMING during the phase, 5 by default
``+refresh_traffic=idle``  no traffic, the default
``+refresh_traffic=full``  random lookups and updates, half of each, on both lanes at
                           the full rate and to every channel
``+refresh_traffic=burst`` 32 updates of distinct indexes from each lane to channel 0,
                           then no traffic. The run prints the cycles from the last
                           result to the last write to bank 15 and fails above 3,000.
========================== ============================================================

Throughput
----------

The workload measures the throughput three times, with a ramp of 2,000
cycles before each window of 10,000 cycles. The first pass returns every
read 24 cycles after its command, the second draws each read's latency from
4 to 24, and the third returns every read 4 cycles after its command. The
bench waits for every result between the passes, because the latency
changes only while no read is pending. ``+read_latency=N`` or
``+read_latency=spread`` measures one condition alone, with no pass at
latency 4 after it, and ``+ramp=N`` and ``+window=N`` set the two lengths.

Shadow credits
--------------

A PHY reset holds every write of its channel, so each update that a channel
takes during the reset keeps its shadow entry until the reset ends. The
hazard run holds all four PHY resets for 1,000 ns and offers 33 updates per
channel on each lane, interleaved by channel. Each lane must take exactly 128
of them, 32 per channel, and hold the last flit of the 129th. The bench does
this twice on a fresh block with 3,000 idle cycles before each, so that an
entry that the first round fails to free shows as a missing credit in the
second. It does the same again after the rest of its traffic, so that an
entry that a lookup hit and that is then never freed shows as well. The first
of these two rounds uses every entry of each lane again.

The PHY reset run checks the same limit for one channel at a time. It holds
the channel's PHY in reset for 400 ns while both lanes offer 33 updates for
it. Each lane must take the last flits of exactly 32 of them during the reset,
and it must take the 33rd only after the reset, once a walk of its own lane
has ended on that channel. Before each round the bench waits until the
channel has sent no write for 100 cycles and its last reset ended at least
100 cycles before, because an update whose last write left just before a
reset is written again after it and keeps its credit until that walk ends.
The bench runs a round on every channel and then a second one, and prints
for each lane the updates taken during the reset and the cycles from the
reset's end and from the walk's end to the 33rd.

Shadow-hit latency
------------------

The shadow run sends an update, up to three register reads of the same
channel and a lookup of the updated index on one lane, and measures the
cycles from the lookup's accept to its valid result. It holds a lookup to the
12-cycle bound when the lookup was accepted within 20 cycles of its update's
last flit, no older lookup of its lane was outstanding, and the result lane
stayed ready from the accept on.

The random part probes every lane and channel on an idle block, then against
a backlog of lookups and updates of the other lane, with and without a
register read ahead of the lookup. ``+seeds=N`` repeats it for seeds ``s`` to
``s + N - 1`` in one simulation. The first pass runs on a fresh block, so it
matches a run with ``+seeds=1``, and each later pass reseeds the generator
and starts from the state that the pass before left. The directed cases
follow, each for both lanes and all four channels.

============================================== ============================================================
case                                           traffic
============================================== ============================================================
three register reads                           update, three register reads and lookup on one lane, while
                                               the other lane streams hits and updates of two hot indexes,
                                               or lookups and updates, to the same channel, for every lane
                                               and channel
other lane filling the window                  update, one register read and lookup, while the other lane
                                               keeps the channel's window full with 70% lookups and 30%
                                               updates, so that its updates reach the channel in bursts
both lanes at once                             each lane sends an update of its own index, 0 to 3 register
                                               reads and a lookup to the same channel in the same cycles,
                                               for all 16 pairs of read counts
register reads of the other lane               update, 0 to 3 register reads and lookup, while the other
                                               lane sends a read of one of the channel's registers in every
                                               cycle
register write                                 update, a write of TIMING or REFRESH with the value that it
                                               holds, a read of the same register and lookup, on an idle
                                               block and against lookups and updates of the other lane
hit as an update walk starts                   the first lane sends an update, then an update, its lookup
                                               and six register reads, all to one channel, and the second
                                               lane sends an update, two register reads and a lookup 0 to 9
                                               cycles after the first lane began
hit once an update walk writes                 as above, but the first lane sends its second update once
                                               the first update's writes have started on the channel port
============================================== ============================================================

The last two cases aim at the shadow's port. An update walk reads its entry
from the shadow once, before its first write, and it takes the port only in
cycles in which no packet uses it, so the packets of both lanes can keep a
walk read waiting while the hits arrive. The ports cannot show a waiting walk
read, so neither case proves that one waited. The bench therefore counts the hits of the second lane that were
accepted after the first update's first write on ``dfi_`` and before its
write to bank 15, prints the count, and fails the last case when fewer than
half of its 80 hits met such a walk.

The run ends with one hit on an idle block for each lane and channel. The
bench sends an update and a lookup of the same index with no gap, so that the
lane accepts the lookup in the first cycle in which it takes a flit, prints
the latency of each hit, and fails unless the result is valid exactly 9
cycles after the accept. It waits for the update's write to bank 15 before
the next hit.

The run prints one line for each seed and case, such as
``shadow: seed 33 worst 13 cycles over 256 hits``, and a line for each of the
first eight late hits of a group. Each group with a late hit fails the run
once, with the count of late hits and the worst latency, so that every group
is reported before the error limit can stop the run. A group fails as well
when too few hits met the conditions.

Shadow entry reuse
------------------

The hazard run keeps 29 updates of lane 0 in each channel for 3,000 cycles
while both lanes look up the oldest of them until its last write has left.
The bench sees how far each update's writes have come from the serial and
lane that its data carries on ``dfiN_wrdata``. The next updates of both lanes
are offered when the oldest update's writes reach bank 12, 13 or 14, so that
they take shadow entries freed a few cycles before, while hits of those
entries are still on their way to the shadow. A hit that read a reused entry
would return another index's data, which the reference model rejects.

Full result pool
----------------

A channel keeps the DRAM results of both lanes in one pool of 40 entries
until its result ports take them. The stall run holds both result lanes low
while both lanes offer lookups of one channel with a read latency of 24
cycles, so that the pool fills to all 40 entries. The lanes stop short of
128 packets, because the channel's queues fill before the reorder slots.
Each round resets the channel's PHY 60 to 120 cycles after the lanes start,
so that the reads in flight retire into the pool one in every cycle, from a
different fill level in each round.

Bank spread
-----------

Each channel model counts the reads of each bank. At the end of the workload
every bank of every channel must have served at least a quarter of its even
share of the channel's reads, since an entry in all 16 banks lets a read go
to any bank past its row cycle. The run prints the fewest and most reads of
a bank for each channel.

Resets
------

All resets last the minimum of 100 ns unless a run says otherwise, start at
a random time within a core cycle, and are followed by a packet offered in
the first cycle after they end. The three reset runs and the second mixed
run start from a random state. After a core reset the bench forgets every
entry that was written, reloads each with an update followed by a lookup on
the same lane, and checks nothing else about those entries until the reload
has returned.
After a PHY reset a lookup may return channel reset with zero data if its
channel was in reset while it was outstanding, and the drain check shows
that no entry was lost or mixed.

Results and figures
-------------------

Each run prints a progress line every 5,000 cycles and a line for each step,
and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. A failed
check prints a line that starts with ``ERROR``. After 20 errors, or when the
watchdog expires at 400 us, the run stops with ``BENCH FAIL``. A lane that
returns nothing for 5,000 cycles while its oldest packet has waited as long
fails the run. The workload prints the throughput of the first two
passes, then ``FIGURE read_results_per_kcycle N`` with the lower of the
two, ``FIGURE cycles N`` with the cycles run so far, and a line that
compares the figure with the target of 1,875. The run does not fail on the
figure. The sign-off goal on ``bench_read_results_per_kcycle`` judges it.
The pass at read latency 4 follows these lines, prints its throughput, and
fails the run under 1,875 results per 1,000 cycles. The drain check prints
how many cycles into the idle time the last DRAM write came. The shadow run
prints the worst latency of each seed and case, and the total over the run.

A failed check uses ``$display`` and the closing line rather than
``$error``, because the simulator stops at the first ``$error`` before the
bench can print its last line.

What the bench does not check
-----------------------------

* Scan chains and test mode. ``scan_en`` and ``test_mode`` stay low and
  ``scan_out`` is not read.
* Counter saturation of BAD_REQUESTS and the ECC counters, which needs
  2^32 events. A fault that stops a counter one short of its full value, or
  lets it wrap from the full value, shows only after about 4.3 billion
  corrected lookups of one channel, which is hours of simulation.
* The exact cycle in which a TIMING write starts to apply. The bench only
  checks commands against the lower of the old and new values until the
  write has certainly arrived.
* The value read back after a TIMING write under 3, which the specification
  does not give. The run writes 2 and never reads it back.
* Which of two updates of different lanes in flight together is taken last.
  Only the consistency of every later result is checked.
* X on outputs in a two-state simulator, where such checks cannot fail.
* Result data of lookups that were lost to a core reset, since they return
  nothing.
* Timing margins inside the block that the ports cannot show. These are the
  length of the stop chains that clear the crossing pointers in a reset
  (the pop side of a crossing stops through its own synchronizer no later
  than the cleared push pointer can reach it, and both sides are clear long
  before the 100 ns minimum ends, so a chain of three cycles instead of
  eight changes nothing at the ports),
  the reset synchronizer delay in a simulation without metastability, and
  the number of cycles in which lost reads retire, which always ends inside
  the 100 ns minimum reset.
* A register clocked half a cycle early. The window's payload registers
  take the same inputs at the falling edge as at the next rising edge,
  because those inputs change only at rising edges of ``core_clk``, and no
  reader uses an entry in the cycle in which it is written. An inverted
  clock on their clock gate only loses half a cycle of setup time, which the
  timing checks see and a simulation without delays does not.
* A bank timer's value after reset. Any value of 34 or more frees the bank,
  so a start value of 62 instead of 63 frees it in the same cycle.
* A shadow entry freed at the moment a hit of it still waits, when no
  update reuses it in the next two cycles. Hits reach the shadow's port at
  most one a cycle, as packets do, so they rarely wait more than a cycle or
  two, and the top sends a new update only a few cycles after the credit
  returns. The reuse case above offers updates close to each release, but
  it does not meet that window every time.
* Guards that another unit makes redundant. The PHY sequencer keeps the
  row cycle even if the bank selector's timers run long, and the bank
  selector never gives a read or write the bank that it refreshes in the
  same cycle, so a fault in either copy changes only the throughput.
* The order in which a channel's intake reads its two queue regions when
  both have packets waiting. It changes only the cycle in which a packet
  enters the window, and the window takes the heads of the two regions in
  either order, so no port shows it.
