Release 1.2: refresh on phy_clk, shift timing of gated registers, throughput at read latency 24
===============================================================================================

Release 1.1 (``8070389``) paced refresh from ``core_clk`` at the nominal clock ratio, timed no
register behind a clock gate in the shift mode of the sign-off constraints and of the project's
hold check, measured the workload at a DRAM read latency of 12 alone, and waived the partition's
raw resets into any register. This record follows the changes of release 1.2 and its release run.
The flow runs below ran from clean clones at 4 threads and stand in runs/runs.csv as ``s10_0``
(the release 1.1 commit, rebuilt on this machine), ``s10_1`` (the new RTL) and ``s10_2`` (the
release run). ``s10_0`` reproduced the figures of the 1.1 release run to the cell.

Refresh on phy_clk
------------------

The bank selector made a ``phy_clk`` tick from ``core_clk`` by adding 900 ps a core cycle and
ticking at 1,876 ps, and the refresh counter counted those ticks. A PHY clock that is off its
nominal period then moves every refresh off its schedule by the ratio of the periods. The five
clocks are asynchronous and nothing keeps their ratio, so the offset grows without bound.

The PHY sequencer now toggles a flip-flop in every ``phy_clk`` cycle, and the bank selector counts
the toggle's changes behind a two-stage synchronizer (``9bd5d7c``). Each value lasts a whole
``phy_clk`` cycle, longer than a core cycle, so every change is seen once. The toggle is held at
zero while the channel is in reset, and the count stops then. The bank timers still convert the
row cycle to core cycles at the nominal ratio with two cycles of margin: they only keep the
sequencer's guard from stalling, and the guard counts ``phy_clk`` cycles at the DRAM pins.

The bench's timing run gained a phase of 35,000 idle ``phy_clk`` cycles at REFRESH 256 with
``phy_clk0`` at 1,874 ps and ``phy_clk1`` at 1,878 ps (``+phy_ps=1874,1878,1876,1876``), in
which the DRAM model judges each refresh in cycles of its own clock. On the RTL of ``d63db39`` it
fails::

  ERROR 72925273 dram 0 cycle 38915: refresh 33 cycles late
  ERROR 73396852 dram 1 cycle 39083: refresh 33 cycles early
  ERROR 74844249 dram 0 cycle 39939: refresh missing
  20 errors, stopping
  BENCH FAIL

On the new RTL it passes, with every channel's refreshes at most 0 cycles late and 1 early over
136 refreshes. Probes on the new RTL with the same clocks, through plus arguments of the timing
run (``+refresh_phase``, ``+refresh_value``, ``+row_cycle``, ``+refresh_traffic``), kept what
held before:

================================================ ============== ==============
probe at REFRESH 64                              TIMING 12      TIMING 15
================================================ ============== ==============
worst refresh lateness, full traffic on every    18 cycles      20 cycles
channel, about 20,900 core cycles
last write to bank 15 after the last result,     2,315 cycles   2,681 cycles
32 updates from each lane into channel 0
================================================ ============== ==============

The interface allows 32 cycles of lateness and 3,000 idle cycles for the updates.

Shift timing of the registers behind clock gates
------------------------------------------------

Both levels' shift constraints held ``scan_en`` at 1 on its port. The value reached every clock
gate's test pin, and a case value of 1 there disables the kit gate's arc for the rising clock in
OpenSTA, so the registers behind a gate had no rising clock arrival and no check. ``check_setup``
does not report them. The project's hold check, which runs in OpenSTA, now fails on any register,
SRAM or partition clock pin without a rising arrival. On the layouts of ``d63db39`` with the old
shift constraints::

  hold_check: rlc_chan shift: 26255 of 30129 register clock pins without a rising clock arrival, such as u_bank_select.cmd_word[0]$_DFF_P_/CLK: FAIL
  hold_check: rlc_top shift: 10 of 14128 register clock pins without a rising clock arrival, such as u_rob0.u_bank0.u_macro/rclk: FAIL

The router's timer, which runs the flat timing, keeps the gate's arc with the test pin at 1, so
the flat shift timing had reached every register already. The flat timing now fails on an
unreached clock pin too; its bad case closes every clock gate by holding its enable and test pins
at 0, which both timers honour.

The shift constraints now hold the SE pins of the scan flops at 1 and the clock gates' test pins
at 0. A gate's arc for the rising clock is then kept with its delay, and only its enable is
checked, as in the functional mode. A first form left ``scan_en`` free at the gates, and the
early sign-off failed on it: ``scan_en`` had no input delay at either level, and every gate's test
pin was an unconstrained endpoint (304 in the partition, 10 at the top). ``scan_en`` now has the
scan inputs' budget, which the sign-off configurations name. The hand-off's shift constraints
carry the same lines.

On the layouts of ``d63db39`` the new constraints reach all 30,129 clock pins of the partition and
14,128 of the top, with shift hold at FF unchanged (+10.3 ps in the partition, +10.1 ps at the
top). The crossing words that the gates had hidden are now timed against their bounds (+228.9 ps
at SS in the partition's shift mode). No repair was needed.

Throughput at the longest read latency
--------------------------------------

The workload run measured with the DRAM model's default read latency of 12, while the interface
lets the PHY return read data 4 to 24 cycles after the command. It now measures 10,000 cycles
after a 2,000-cycle ramp twice, with every read returned after 24 cycles and with each read's
latency drawn from 4 to 24 in command order, and prints the lower figure. The block misses 1,875
there, and with the run's own check of the figure in place the run failed, which stops the
sign-off command's coverage and mutant checks outright (on the partition at ``b0a853d``)::

  ERROR coverage     1 of 2 items passed, 395 s
          error run: run test=workload of rlc_tb does not pass: BENCH FAIL
  ERROR mutants      0 of 1 items passed, 543 s
          error run: with no mutant on, run test=workload of rlc_tb does not pass on the RTL as Yosys reads it

The check on the figure therefore moved to the sign-off goal on ``bench_read_results_per_kcycle``,
which misses and is listed (``19c4f0b``). The release run at ``5ab5129`` then caught only 25 of 30
mutants of the partition, against 26. Survivor 26 (``rlc_window.sv:349``, ``second_older`` stuck
at 1) favours lane 0's reads in the window: run on the mutant build, the workload gave 1,847 at
latency 12 and 1,872 at latency 4 (lane 0 999, lane 1 873), where the block without it gives
1,882 and 1,883. The old check at latency 12 had caught it. The workload run now measures a third
phase at latency 4, where the block meets the target, and fails under 1,875 (``a023b20``). Its
figure and its activity up to the figure are unchanged. The mutant then fails the run::

  workload: read latency 4, lane 0 997, lane 1 874, total 1871 results per 1000 cycles over 10000 cycles
  ERROR 32902650 cycle 36558: throughput 1871 results per 1000 cycles at read latency 4, below 1875
  BENCH FAIL

That is 4 results under the bar, so the catch is narrow.

================================ ===================== ======================================
condition                        bench run             four seeds, 60,000 cycles after a
                                                       3,000-cycle ramp (RTL of ``9bd5d7c``)
================================ ===================== ======================================
latency 24                       1,849                 1,857 to 1,866
latency 4 to 24, drawn per read  1,852                 1,847 to 1,866
latency 4                        1,893 (third phase)   1,881 to 1,888
latency 12, before this release  1,901 (``d63db39``)   mean 1,874.9 over eight seeds of
                                                       200,000 cycles (``83b2ac5``)
================================ ===================== ======================================

The limit is the 128 reorder slots of each lane, released in order, which a longer read latency
holds longer. Meeting 1,875 at latency 24 needs more reorder slots, which this release does not
add.

Reset waiver of the partition
-----------------------------

The partition's waiver of crossings from ``core_rst_n`` and ``phy_rst_n`` named no target, so it
covered a raw reset into any register. It now names the three reset synchronizers that its reason
gives, and the crossing check passes with it (6 of 6 on the layouts of ``9bd5d7c``).

Release run at 5ab5129
----------------------

One ``make signoff`` ran from a clean clone of ``5ab5129`` (flow at 4 threads, each sign-off run at
12 jobs). Its layouts equal those of ``9bd5d7c`` figure for figure (``s10_1`` and ``s10_2``). The
partition's sign-off gave SIGNOFF FAIL on its mutant check alone::

  FAIL  mutants      1 of 2 items passed, 3448 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL rlc_chan (not signed off): 26 passed; failed: mutants

The bench check that catches survivor 26 came in ``a023b20`` (above), and a second whole run of
the partition's sign-off at ``a023b20``, on the same build, went side by side with the top's
sign-off and the pre-landing CI run. The machine's memory limit then stopped two processes: the
top's sign-off process after its mutant check, before it wrote its report, and a router session of
the partition's routing check at ``a023b20``::

  OPEN  mutants      1 of 2 items passed, 3636 s
  Killed
  ERROR routing      5 of 6 items passed, 4813 s
          error rules: openroad exited with -9

Twenty checks of the top had passed by then, and its mutant draw kept the same five survivors as in
1.1, listed. The partition's run at ``a023b20`` had passed 16 checks and was stopped. The
pre-landing CI run at ``a023b20`` ran the mutant checks of both levels: 26 of 30 in the partition
(survivors 2, 8, 21 and 27), which passes, and the same 25 of 30 at the top, open as listed. The top's IR
check passed again at ``a023b20``, and its clock, DRC, constraint and goal checks at ``a023b20``
had not ended when this record was written.

============================================ ===================== =====================
figure                                       1.1 (``8070389``)     1.2 (``5ab5129``)
============================================ ===================== =====================
setup slack, sign-off, SS                    +32.9 ps, +43.6 ps    +30.3 ps, +55.9 ps
hold slack, sign-off, FF                     +9.0 ps, +7.1 ps      +7.2 ps, +4.5 ps
setup slack, flat timing, SS                 +23.0 ps              +16.9 ps
hold slack, flat timing, FF, both modes      +10.1 ps              +10.1 ps
shift setup, hold check, SS                  not every register    +200.3 ps, +5,423.5 ps
shift hold, hold check, FF                   not every register    +6.7 ps, +6.9 ps
core_clk insertion, SS, through partitions   601.7 to 619.0 ps     594.5 to 605.5 ps
core_clk insertion with derates, flat        649.8 ps              635.9 ps
placed cells                                 81,223, 65,153        81,531, 63,866
hold cells                                   1,501, 609            1,466, 482
partition power, workload                    27.41 mW              27.09 mW
static drop summed, VDD and VSS              1.61%, 1.78%          1.83%, 1.90%
mutants caught                               27, 25 of 30          26, 25 of 30 (``a023b20``)
============================================ ===================== =====================

Pairs give the partition first and the top second. The workload of 1.2 runs at read latencies of 24
and 4 to 24, that of 1.1 at 12, so the power figures differ in their activity as well.

Of the project checks, the cell, hold-buffer, threshold, timing and clock checks of both levels
passed, and so did the flat timing, with no clock pin unreached in either mode (134,608 pins). The
floorplan utilization failed as listed (54.8%). The drop check, which reads both levels' reports,
passed on the partition's report of ``5ab5129`` and the top's IR check of ``a023b20``.
The scan shift through every chain of both levels, the equivalence proofs of both levels
(EQUIVALENT in 271 s and 20 s), the four-state reset simulation and the bump-source check passed.
The ``make signoff`` took 242 minutes and reported three failed steps: the two sign-off runs and
``make checks`` (the utilization as listed, and the drop check without the top's report).

Sign-off runs at b6e2fd8
------------------------

Both sign-off runs then ran again, one at a time, from a checkout of ``b6e2fd8`` on the build of
the release run at ``5ab5129``. Commit ``b6e2fd8`` adds only documents, run records and the
figures of the open list to ``a023b20``, so the bench, the RTL and the constraints are those of the
release. Each run took one sign-off process at 12 jobs, and nothing else ran beside it. The
partition's run took 64 minutes and the top's 82. Sampled every 30 seconds, the machine's memory in
use peaked at 36 GB in the partition's run and 28 GB in the top's, of 47 GB. The lock was compared
at both levels::

  PASS  mutants      2 of 2 items passed, 3430 s
  PASS  ir           2 of 2 items passed, 3818 s
  SIGNOFF PASS rlc_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  OPEN  mutants      1 of 2 items passed, 3217 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  OPEN  goals        1 of 2 items passed, 0 s
          fail bench_read_results_per_kcycle: 1849 (at least 1875)
  SIGNOFF OPEN rlc_top (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record

The partition's mutant check caught 26 of 30 (survivors 2, 8, 21 and 27) and 17 of 20 in control
logic, which passes. Of its four survivors, 8 changes no output. It drops the term
``!descriptor[D_UPDATE]`` from the condition under which a shadow hit frees a slot of the lane's
queue region (``rlc_intake.sv``, ``region_kept``). The shadow raises ``hit`` only for a lookup,
because its ``bypass_valid`` is registered from the same packet as the descriptor and only for a
lookup or a configuration read, so ``hit`` is never high with an update in the descriptor and the
dropped term is always true where the rest holds. A monitor in a copy of the bench, run outside the
project, counted 0 such cycles over all twelve runs, while updates to an index that the shadow
still held arrived often (128 to 174 in each channel in the hazard run). A directed case that kept
both lanes' regions of one channel full for 1,500 cycles while each lane updated one index passed
on the RTL and on the mutant alike, and was not added. The sign-off proof, which starts from zeros
and runs under a time limit, left this mutant undecided. Survivor 2 is bit 29 of the 32-bit
uncorrectable-error count, which no bench run reaches. Survivor 21 holds one bit of the read-data
crossing's reset stop chain at 1, so the core side clears its read pointer four cycles into a
channel reset instead of eight. Read from the RTL, the pointer is held at 0 for the rest of the
reset in both forms and no pop happens during it, and its new value reaches the PHY side through
two ``phy_clk`` synchronizer stages, after that side's own reset has stopped every push, so no port
sees the change for a reset of the 100 ns minimum. Survivor 27 gives the queue's read to lane 1
whenever both regions want one. Each region keeps at most two reads ahead, so lane 1 then stops
wanting and lane 0 reads next, and the order between lanes is free at the ports. The workload run
on the mutant's build gave the same result counts as without it, at read latencies 4 and 12, in the
probes for survivor 26. Neither 21 nor 27 has a test that catches it, and 27 was not analysed in
full. The top's draw kept the five survivors of 1.1 (14, 17, 21, 25 and 26), so its row stays open
with a reason that starts with ``tool:``. The top's clock, DRC, constraint and exception checks,
which the first run at ``a023b20`` had not finished, passed.

================================== ======================== ========================
figure (sign-off, ``b6e2fd8``)     rlc_chan                 rlc_top
================================== ======================== ========================
setup slack, SS                    +30.3 ps                 +55.9 ps
hold slack, FF                     +7.2 ps                  +4.5 ps
shift setup, SS                    +208.3 ps                +5,439.0 ps
shift hold, FF                     +7.2 ps                  +4.9 ps
worst slew, SS                     216.4 ps                 304.9 ps (limit 320 ps)
static drop, VDD and VSS           0.48%, 0.40% (limit 1%)  1.35%, 1.50% (limit 2%)
power on the workload, TT          27.24 mW                 240.69 mW
coverage, lines and branches       100%, 99.7%              100%, 99.6%
================================== ======================== ========================

The power figures differ from those of the run at ``5ab5129`` (27.09 mW in the partition) because
the workload run of ``a023b20`` adds its phase at read latency 4. The block's 240.69 mW holds 196.67
mW of SRAMs and partitions as macros. The drop check on both reports gives VDD 1.83% and VSS 1.90%
summed, as before.

The hand-off (``make handoff``) then ran on the same build and wrote 38 files, with its manifest
naming ``b6e2fd8``. Its GDS, pin, view and constraint checks passed.

The account of cells and power (``make account``) ran on the same build beside the hand-off. Its
power figures equal the sign-off's (27.24 mW and 240.69 mW). The partitions' result buses at the
top carry fewer added cells than in 1.1. Counted from the account's cell table as cells added since
synthesis whose buffer tree serves the bus, the same count gives 3,111 and 1,076 cells on the 1.1
layouts (rebuilt as ``s10_0``), the figures of that release:

========================================= ================== ==================
added cells at the top                    1.1 (``8070389``)  1.2 (``5ab5129``)
========================================= ================== ==================
``rs0_data`` and ``rs1_data``, 2,048 bits 3,111 (1.52 a bit) 2,657 (1.30 a bit)
``rq_data``, 1,024 bits                   1,076 (1.05 a bit) 1,242 (1.21 a bit)
========================================= ================== ==================

The result buses are under the 1.5 a bit aimed at, so ``top_bus_buffers`` leaves the open list.
The top's placed cells stay at 63,866 against 62,000 (``top_cells``).
