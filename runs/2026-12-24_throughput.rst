Throughput of the workload: lost bus cycles and three changes of the read path
==============================================================================

The bench's workload run gives 1,901 results per 1,000 cycles on its seed, but eight long runs
of the RTL frozen at ``83b2ac5`` (seeds 1 to 8, 2,000 cycles of ramp and 200,000 measured cycles
each, the seed driving both the traffic and the simulator's random start state) give 1,871 to
1,878, with a mean of 1,874.9 against 1,875. The runs were made on a scratch copy of the RTL and
the bench, with a probe that reads the design's registers by hierarchical name. The probe and
the copies are not part of the project.

Lost bus cycles
---------------

Each ``phy_clk`` cycle of each channel's data bus is either busy with a read or idle, and an idle
cycle takes the cause that held back the command word that could have filled it. The four
channels of the eight runs give 3,070,361 cycles:

============================================================== ========== =========
state of the data bus                                          cycles     share
============================================================== ========== =========
busy with a read                                               3,001,222  97.748%
idle, a request for the channel in the partition's intake      31,548     1.028%
idle, a read in the window but not yet preselected             24,845     0.809%
idle, a request for the channel in the top                     6,405      0.209%
idle, no request for the channel, a lane at its slot limit     3,628      0.118%
idle, a refresh in a command word of its own                   1,520      0.050%
idle, no request for the channel, no lane at its limit         1,011      0.033%
idle, word held by the sequencer's row-cycle guard             182        0.006%
idle, return queue of the lane full                            0          0
idle, no bank past its row cycle                               0          0
idle, command crossing full or its pointer in the synchronizer 0          0
============================================================== ========== =========

Both lanes hold 127 or 128 of their 128 reorder slots in 99.8% of the cycles. A lane takes a new
lookup only when a result leaves, and each new lookup goes to a random channel, so the first five
idle rows are channels that ran out of work while the slots were held elsewhere. They differ only
in where the next request for the channel happened to be. No bank, crossing or return queue ever
held the bus.

A slot lives 136.47 cycles from accept to release: about 50 cycles of fixed path (27 of them the
DRAM's read latency), 41 of queueing in the window and the command crossing, and 42.9 of waiting
in the reorder buffer for older results. Moving the DRAM model's read latency from 4 to 20
``phy_clk`` cycles moves the figure from 1,883.0 to 1,864.1, so each core cycle taken off the read
path is worth about 0.6 results per 1,000 cycles. The slots that a shorter path frees go partly
to longer reorder waits, and the slot life barely moves (135.9 cycles at latency 4).

Changes tried
-------------

Three changes of the partition's read path were built in the scratch copy, each from a row
above, keeping the synchronizer depths, the one-cycle bank-claim loop and the ordering rules:

A. The PHY sequencer issues the command word straight from the command crossing's storage,
   without its output register (2.08 cycles off every read).
B. An arriving read enters the preselect register directly when the window holds no other read
   (1 cycle off those reads).
C. A decoded result goes straight into its lane's ``rs_`` register when the lane has nothing
   queued (1 cycle off those reads).

=============== ========== =============== ============= ========== ================
RTL             mean       difference      range         bus busy   bench's own run
=============== ========== =============== ============= ========== ================
``83b2ac5``     1,874.9                    1,871-1,878   97.748%    1,901
A               1,873.3    -1.6 +/- 1.0    1,867-1,878   97.675%    1,870
B               1,874.4    -0.5 +/- 1.5    1,870-1,877   97.707%    1,888
C               1,874.6    -0.3 +/- 1.0    1,872-1,876   97.742%    1,884
A, B and C      1,876.3    +1.4 +/- 2.0    1,870-1,880   97.840%    1,890
=============== ========== =============== ============= ========== ================

The differences are taken seed by seed with their standard error. All twelve bench runs passed
on A, B and C together. No change moved the mean by more than the spread of the seeds. A also
puts the storage select and the row-cycle guard on a path from ``core_clk`` flip-flops into
``phy_clk`` control registers under the 800 ps crossing bound, which was neither timed nor
checked for its crossing structure. None was taken into the RTL, and none was synthesized.

What limits it
--------------

The limit is the 128 reorder slots of each lane with in-order release, against lookups spread
at random over four channels whose queues run unevenly. A margin of ten results per 1,000 cycles
would need about 15 cycles off a fixed path of 50, most of which is the DRAM. More slots or
another release rule would move it, and the specification fixes both. One smaller cause remains
unbuilt: a refresh that finds no read to ride with takes a bus cycle of its own (1,520 of 12,000
refreshes, 0.05% of the bus, about 0.9 results per 1,000 cycles), so the specification's
statement that refresh costs no bus time is not exact.

The long-run mean stays listed as ``throughput_long_runs`` in ``signoff/pending``. The bench's
own workload run, which the sign-off goal judges, measures 10,000 cycles and moves by up to 30
results per 1,000 cycles between designs that differ by one cycle of latency.
