Release 1.1: power and area recovery
====================================

Release 1.0.1 (``2598b25``) was signed off at the partition and open at the block on its listed
mutant miss alone. Its cell and power account put 17.4 of the partition's 38.7 mW in registers
that were clocked in every cycle, 10,464 of its cells in hold buffers (8,918 on scan shift paths)
and 24,926 of the block's cells in repair buffers. This record follows the changes of release 1.1
from those figures to its release runs at ``2857835``, which missed the flat timing, and
``8070389``, the release. The flow runs named below ran from working trees at 4 threads and stand
in runs/runs.csv as ``s8_1`` to ``s8_5`` of the partition and ``s8_3`` to ``s8_8`` and ``s9_1`` to
``s9_5`` of the top. Their setup and hold figures are the flow's own final report (SS setup, FF
hold), which has differed from the sign-off's setup by about 7 ps.

Clock gating
------------

Synthesis now infers clock gates (``ICGx1_ASAP7_75t_L``, the cell of the RTL's wrapper) for every
register group of 8 to 64 bits that shares an enable. The lower bound comes from the account: a
held flop's clock pin drew 1.34 uW on the workload and one behind a closed gate 0.12 uW, while
an ICGx1 drew 0.64 uW. Without an upper bound the gate's drive split the partition's 5,666 gated
bits over 782 gates (s8_1); with 64 they take 225. The top gets 182 gates over 10,040
bits.

Synthesis leaves an enable ungated where the register lies on a path under a timing exception
(note SEQ-011: 6,634 bits of the partition). That holds the storage rows of the two crossings,
which the account gave 5.07 mW, so each row got an ``rlc_clock_gate`` in the RTL (``69d4b47``).
eqcheck proved the routed partition of the new RTL equal to the RTL of ``d3625a6`` (EQUIVALENT in
83 s, clock gates as enables), and the bench passed all its runs on the new RTL.

Every gate that synthesis infers comes out with its test enable tied low. The scan swap moves it
onto ``scan_en``, so shift mode clocks every flop, and the scan simulation passes on both levels.
At the top, the tree builder had been handed only the ``core_clk`` root, so the nets behind the
new gates stayed unbuffered (986 ps of slew at a register in top run s8_3). They are now on
its list.

Hold buffers on the scan paths
------------------------------

The release layouts' scan links were stitched by place alone. A link between two branches of
the clock tree, most of all between two clock gates' branches, shares little of its clock path, so
OCV and the skew between the branches eat the 26 ps that a link in one branch has at FF (clock to
QN 42 ps, SI hold 7 ps, uncertainty 8 ps). The skew between such branches also moved by up to
37 ps from the tree's estimate to the global routes, so the repair after global routing and the
routed repair added another 2,000 to 4,000 buffers. Three orders of the chains were tried, each
re-stitched after the clock tree (``flow/cts_scan_chains.tcl``). With the top's inferred gates
(see below), the same order by gate lengthened the top's chains from 26 to 55 mm and left 2,846
hold cells (2.45%) against 7,910 with the stitched order (top s8_6 and s8_5). Without them, in the
release run, the top has 609 hold buffers (0.43%, the release run's cell report).

========================================== ========== ============ ========= ===================
partition run                              hold cells share of     scan wire setup / hold (flow)
                                                      cell area
========================================== ========== ============ ========= ===================
release 1.0.1                              10,464     3.86%        36 mm     +27.5 / +10.0 ps
windows of 32 flops by clock net and       6,401      not measured not kept  +29.1 / +10.2 ps
arrival (s8_3)
each clock gate's flops in a row           3,484      1.66%        146 mm    +28.4 / +11.9 ps
(s8_4)
as run 4, with hold repair that pads only  1,473      0.76%        146 mm    +22.6 / +10.2 ps
the ends under the margin (s8_5)
========================================== ========== ============ ========= ===================

The third change comes from the router's hold repair, which pads ends that already meet the hold
margin unless it gets ``-hold_missed_only``: after global routing it added 1,430 buffers for 77
ends under the margin. The repair after global routing is now the project's hook, which repairs
setup and then hold with the delay cells, and every hold repair pads only the ends that miss. At
the top the padding did worse: in run s8_4 the stock repair added 3,830 hold buffers for 425 ends
after global routing, the incremental routes overflowed, and detailed routing ended with 213
violations and -104 ps of setup. With the new repair the top's run s8_6 routed clean.
The remaining hold cells of the partition sit mostly on the PHY read data into the return
crossing's rows (the ``dfi_`` inputs have a minimum delay of 0 against a clock insertion of about
100 ps) and on the ``rq_`` inputs into the intake.

Repair buffers at the top
-------------------------

Broken down by the step that made them, most of the top's repair buffers came from the repair
after global routing: 10,800 buffers on 10,539 nets, 8,734 of them for the router's own rule that
nets into and over hardened blocks need sharp edges against crosstalk. No limit of the
specification asks for that, and the sign-off's slew check passed with margin, so the crosstalk
cures are off (``tools/pre_floorplan.tcl``). The partition buses then still carried 1.92
buffers a bit on ``rs0_data`` and ``rs1_data``, now mostly inverter pairs of the timing-driven
placement's own repair. Three attempts:

========================================== =========== ============ ========== =================
top run                                    placed      ``rs`` /     ``rq`` /   setup / hold
                                           cells       bit          bit        (flow)
========================================== =========== ============ ========== =================
release 1.0.1                              72,448      2.91         2.29       +31.5 / +12.7 ps
crosstalk cures off, clock gating, scan    55,973      1.92         1.25       +15.6 / +10.5 ps
order by gate (s8_6)
as run 6, with wide spacing for long late  55,973      1.92         1.25       +15.6 / +10.5 ps
nets (``-wide_late_nets``, s8_7)
as run 6, with the placement's timing      55,088      1.49         1.31       +0.4 / +10.4 ps
repairs dropped (``GPL_KEEP_OVERFLOW``
0, s8_8)
========================================== =========== ============ ========== =================

The wide spacing changed nothing. Dropping the placement's repairs met 1.5 buffers a bit but left
0.4 ps of setup by the flow's report, which would fall short of the 10 ps floor at sign-off.

A release run at ``33f1f8e``, with run s8_6's settings, then failed two checks of the block. The
clocks check found the lane port registers up to 79 ps off the ports' mean clock arrival
(limit 45 ps at SS): the tree builder balances the nets behind the top's new gates apart from
the root. The electrical check found 414 ps of slew at ``rs1_data[89]`` of every partition,
whose output buffer stood 144 um from its port. Commit ``2857835`` drops clock gating at the top,
which saved about 4 mW of its 45.5 mW in cells, and limits the slew at the partition's output
ports to 200 ps in its layout constraints. That puts the top's mux enables back:

========================================== =========== ============ ========== =================
top run                                    placed      ``rs`` /     ``rq`` /   setup / hold
                                           cells       bit          bit        (flow)
========================================== =========== ============ ========== =================
no clock gating at the top (s8_9, the      65,151      1.52         1.05       +17.0 / +10.1 ps
settings of the release)
========================================== =========== ============ ========== =================

Both top targets stay open: 65,151 placed cells against 62,000 and 1.52 buffers a bit against
1.5 (``top_cells`` and ``top_bus_buffers`` in ``signoff/pending``). The three attempts on the
cells were the crosstalk cures off (65,151, s8_9), clock gating at the top (55,973, s8_6, which
fails the port skew) and the placement's repairs dropped (55,088, s8_8, which fails the setup
floor).

Leakage
-------

The account now splits leakage by threshold at TT. On the 1.0.1 layouts the partition's standard
cells leak 0.13 mW of 38.7, 0.11 mW of it in 4,550 SLVT cells, and the block's 0.14 mW of its
own cells. Moving cells with slack to a higher threshold could save at most about 0.1 mW per
partition, so no such stage was written.

Release run at 2857835
----------------------

``make signoff``, ``make handoff`` and ``make handoff-bad-cases`` ran once from a fresh clone of
``2857835`` with an empty ``build/`` (116 minutes for ``make signoff``). A first run at ``33f1f8e``
failed the block's sign-off as described above and was stopped during its project checks.

::

   SIGNOFF PASS rlc_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rlc_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 3 steps failed

The block's mutant draw caught 25 of 30 again, with the same survivors, and the control draw 16
of 20. Three project steps failed:

- ``make checks``: the partition's floorplan utilization is 54.8% against 62% with 2 points of
  tolerance (listed as ``partition_utilization``). Every other item of the step passed.
- ``make clock-checks``: the shift sessions found 2,304 registers of the partition without a
  clock arrival, because synthesis put gates behind the window groups' RTL gates and the script
  freed only the gate nearest each register. ``c78d106`` frees the upper gates too, and ``make
  clock-checks`` then ran again on the release build (figures below, "clock rerun").
- ``make flat-timing``: the functional mode misses setup at SS by 11.4 ps at 18 endpoints, all
  from ``res1_ready`` to ``u_rob1.out_data_q``. The input path holds two delay cells and a
  buffer from hold repair (120 ps) in front of a register whose clock arrives at 524 ps, 95 ps
  before the ports' reference arrival of 619 ps. The block's own sign-off passed with +12.1 ps.
  The section "Flat timing at the lane inputs" below gives the cause, which lies in the
  reference arrival rather than in the partitions' clock trees. It stood as ``flat_timing`` in
  ``signoff/pending`` until the run at ``8070389``.

The partition's mixed run and the block's mixed run are the bench's ``test=mixed,seed=1``, timed
by the sign-off's power check with ``-D workload=``. The block's figure counts each partition
at its workload figure from ``runs/signoff.csv``, so the mixed figure below is the top's own
power plus four times the partition's mixed figure: 77.8 + 4 x 31.57 mW before (run on the
1.0.1 build) and 77.5 + 4 x 20.28 mW after.

========================================= ====================== ======================
figure                                    release 1.0.1          release run at 2857835
                                          (``2598b25``)
========================================= ====================== ======================
partition power, workload                 38.71 mW               27.41 mW
partition power, mixed run                31.57 mW               20.28 mW
block power, workload                     288.25 mW              241.96 mW
block power, mixed run                    204.1 mW               158.6 mW
partition placed cells                    107,969                81,223
partition hold cells, share of area       10,464, 3.86%          1,501, 0.77%
top placed cells                          72,448                 65,151
top hold cells, share of area             3,068, 1.53%           609, 0.43%
partition bus buffers a bit, rs and rq    2.91, 2.29             1.52, 1.05
setup slack at SS, sign-off               +35.2 ps, +38.9 ps     +32.9 ps, +12.1 ps
hold slack at FF, sign-off                +8.9 ps, +12.2 ps      +9.0 ps, +7.1 ps
flat timing, setup at SS and hold at FF   +23.1 ps, +10.0 ps     -11.4 ps, +10.1 ps
SLVT share                                4.2%, 12.9%            6.2%, 7.4%
static IR drop, summed                    VDD 1.74%, VSS 1.84%   VDD 1.61%, VSS 1.78%
core_clk insertion through the partitions 564 to 582 ps          602 to 619 ps
mutants, main draw                        27 and 25 of 30        27 and 25 of 30
die areas                                 28,483, 174,234 um2    28,483, 174,234 um2
========================================= ====================== ======================

The partition's lines and branches stay covered to 100% and 99.7%, the scan simulation passed
on both levels, eqcheck proved both levels (EQUIVALENT in 54 and 7 s), and the four-state bench,
the bump sources, the PHY strip shares (31.4 ps in, 72.3 ps out) and the partition's slew at
the block's pins (electrical check, 13 of 13) passed. The hand-off wrote its views and every
bad case failed as it must.

``make clock-checks`` ran again on the release build from a checkout of ``c78d106`` (clock rerun)
and passed every session at both levels and across the block::

   clock_measure: rlc_chan slow func core_clk skew: 47.1 ps over 26987 registers ... limit 60: PASS
   clock_measure: rlc_top slow func core_clk skew: 28.9 ps over 14110 registers ...
   clock_block: block slow func core_clk skew across the block: 63.6 ps ... limit 120: PASS
   clock_block: block slow func core_clk base insertion: 619.0 ps through u_chan3, so the offset cap is 650 less that, 31.0 ps: figure

The ``core_clk`` insertion through the partitions is 601.7 to 619.0 ps at SS and the PHY clocks
reach 152.4 ps inside the partition. No offset is applied, and the cap left for one is 31.0 ps.
The hand-off's offset table of the release run was written from the first clock runs, whose
shift sessions had stopped, so it is not the one of this rerun.

Flat timing at the lane inputs
------------------------------

The flat timing of the run at ``2857835`` missed setup at SS by 11.4 ps at 18 endpoints, all from
``res1_ready`` into ``u_rob1.out_data_q``, while the top's own sign-off had +12.1 ps and the flow's
final report +17.0 ps on the same path. The three views differ in the reference of the port
budgets. The top's constraints count them from the register whose clock arrival is nearest the
mean of the registers that the session sees. In the flow and at the top's sign-off those are the
top's own registers, whose mean lies at 591 ps at SS in the flow's session; in the flat timing
they include the partitions' registers, and the mean lies at 619 ps. An input path therefore has
28 ps less in the flat timing. The capture register's clock is the same in both (524 ps), and so
are the path's 120 ps of delay cells and buffers from hold repair, which the input needs at FF:
without the first delay cell its hold slack at FF would fall from +29.7 to +10.3 ps in the flow's
view.

The fix gives the top's repair on the routed layout a setup aim of 50 ps instead of 0
(``ROUTE_SETUP_MARGIN`` in the top's flow settings, read by ``tools/route_repair.tcl``), so that
the lane inputs' paths keep the 28 ps of the flat view and a margin over the 10 ps floor. On the
routed top of ``2857835`` (run s9_1, aim 40 ps) the repair reached +41.3 ps by resizing 13 cells.
The whole top flow with an aim of 50 ps (run s9_2, the release's settings) took 175 ends, resized
65 cells (33 of them to another threshold), swapped pins on 19 and added 2 buffers:

========================================== =========== ============ ============ =============
top run                                    placed      setup, flow  setup, flat  hold at FF,
                                           cells       (SS)         (SS)         flat
========================================== =========== ============ ============ =============
``2857835`` (s8_9)                         65,151      +17.0 ps     -11.4 ps     +10.1 ps
routed aim of 50 ps (s9_2)                 65,153      +50.8 ps     +23.0 ps     +10.1 ps
========================================== =========== ============ ============ =============

The partition's route with the new script was the same as before (same netlist and SPEF, aim 0).

Top cells and bus buffers, three more attempts
----------------------------------------------

The routed setup aim also reopened the attempt that had met the bus target before: dropping the
timing-driven placement's repairs (``GPL_KEEP_OVERFLOW 0``, run s8_8) had left only 0.4 ps of
setup, which the routed repair can now restore. A further cause of cells came out of the
account: the tie repair gives every constant pin its own tie cell, and the ten reorder SRAMs take
728 of them (640 on their write masks). Three runs of the top tried both, on the partition of the
release build:

========================================== =========== ======== ======== ============= ============
top run                                    placed      ``rs`` / ``rq`` / insertion,    hold at FF,
                                           cells       bit      bit      flat, SS      flat
========================================== =========== ======== ======== ============= ============
routed aim of 50 ps (s9_2, the release)    65,153      1.52     1.05     649.8 ps      +10.1 ps
as s9_2, placement's repairs dropped       62,643      1.19     0.95     657.8 ps      +1.7 ps
(s9_3)
as s9_3, tie cells shared at the floorplan 62,475      1.07     1.01     643.2 ps      +10.0 ps
and split again by placement (s9_4)
as s9_3, tie cells shared and their nets   64,723      1.36     0.93     662.5 ps      +10.2 ps
kept whole (s9_5)
========================================== =========== ======== ======== ============= ============

The insertion is the flat timing's ``core_clk`` insertion from the block pin with the 5% derate,
which the specification limits to 650 ps. In s9_4 the placement's repair gave every SRAM pin its
own tie cell again (728 at the end), so s9_4 differs from s9_3 only in the netlist that the
placement started from. In s9_5 the shared tie nets were marked dont_touch and kept 46 tie cells,
682 fewer, but that run's repairs added 2,225 more cells than s9_4's. Both the cell count and the
insertion moved by several percent between placements that differ this little, and two of the
three runs broke the insertion limit, one of them also the hold floor. None of them went into the
release, and ``top_cells`` and ``top_bus_buffers`` stay listed with the release's figures. The
lowest figures of these attempts were 62,475 cells and 1.07 buffers a bit, both in s9_4, whose
tie sharing had no effect and which no setting reproduces on purpose.

Release run at 8070389
----------------------

``make signoff``, ``make handoff`` and ``make handoff-bad-cases`` ran once from a fresh clone of
``8070389`` with an empty ``build/`` (122 minutes for ``make signoff``), and ``make account`` on
that build. The partition's netlist and parasitics are the same as in the run at ``2857835``, so
its figures are too.

::

   SIGNOFF PASS rlc_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rlc_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 1 steps failed

   flat_timing: func slow setup: worst slack 23.0 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   flat_timing: func fast hold: worst slack 10.1 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   flat_timing: func slow with derates, core_clk insertion from the block pin: 649.8 ps at u_chan3/u_return.pool[17].stored[244]$_DFF_P_/CLK ... limit 650.0 ps: PASS
   clock_block: block slow func core_clk skew across the block: 63.6 ps, from 525.9 ps in u_chan1 to 589.5 ps in u_chan3, without derates; limit 120: PASS
   clock_block: block slow func core_clk base insertion: 619.0 ps through u_chan3, so the offset cap is 650 less that, 31.0 ps: figure
   cell_report: rlc_chan: utilization 54.81% (synthesized), target 62 +- 2%: FAIL

The block's sign-off gives +43.6 ps of setup at SS and +7.1 ps of hold at FF, and its mutant draw
caught 25 of 30 again, with the same survivors (``rlc_top:mutants``). The one failed step is
``make checks``, on the partition's floorplan utilization alone (``partition_utilization``): the
specification starts the partition at 62%, and this release keeps the die that was sized for that
at the RTL freeze. Every other project check passed: the clock checks (partition skew 47.1 ps,
top 28.9 ps, block 63.6 ps), the flat timing in both modes, the scan simulation of both levels,
eqcheck (EQUIVALENT in 86 and 11 s), the four-state bench and the bump sources. The hand-off
wrote its views and every bad case failed as it must.

The flat timing's ``core_clk`` insertion with the derate is 649.8 ps, 0.2 ps inside the
specification's 650 ps, as in the run at ``2857835``. The placements of runs s9_3 to s9_5 moved it
by up to 13 ps, so any change that moves the top's placement must be checked against this limit
first.

The mixed run was not measured again. The partition is the same as in the run at ``2857835``,
and the top differs only in what the routed repair changed: 65 cells resized, 2 buffers added and pins swapped on 19.

========================================= ====================== ====================== ======================
figure                                    release 1.0.1          run at 2857835         release run at 8070389
                                          (``2598b25``)
========================================= ====================== ====================== ======================
partition power, workload                 38.71 mW               27.41 mW               27.41 mW
partition power, mixed run                31.57 mW               20.28 mW               not run
block power, workload                     288.25 mW              241.96 mW              241.96 mW
block power, mixed run                    204.1 mW               158.6 mW               not run
partition placed cells                    107,969                81,223                 81,223
partition hold cells, share of area       10,464, 3.86%          1,501, 0.77%           1,501, 0.77%
top placed cells                          72,448                 65,151                 65,153
top hold cells, share of area             3,068, 1.53%           609, 0.43%             609, 0.43%
partition bus buffers a bit, rs and rq    2.91, 2.29             1.52, 1.05             1.52, 1.05
setup slack at SS, sign-off               +35.2 ps, +38.9 ps     +32.9 ps, +12.1 ps     +32.9 ps, +43.6 ps
hold slack at FF, sign-off                +8.9 ps, +12.2 ps      +9.0 ps, +7.1 ps       +9.0 ps, +7.1 ps
flat timing, setup at SS and hold at FF   +23.1 ps, +10.0 ps     -11.4 ps, +10.1 ps     +23.0 ps, +10.1 ps
SLVT share                                4.2%, 12.9%            6.2%, 7.4%             6.2%, 7.4%
static IR drop, summed                    VDD 1.74%, VSS 1.84%   VDD 1.61%, VSS 1.78%   VDD 1.61%, VSS 1.78%
core_clk insertion through the partitions 564 to 582 ps          602 to 619 ps          602 to 619 ps
mutants, main draw                        27 and 25 of 30        27 and 25 of 30        27 and 25 of 30
die areas                                 28,483, 174,234 um2    28,483, 174,234 um2    28,483, 174,234 um2
========================================= ====================== ====================== ======================

What was not checked
--------------------

The flow runs between the release of 1.0.1 and this one were judged by the flow's own reports
and the account's cell script; only the partition's run 5 and the block's run 6 also went through
the sign-off's power check. The bus figures count the added cells on the nets between the
partitions' pins and the band, as the account does.

The top runs s9_1 to s9_5 were judged by the flow's reports, the flat timing (s9_2 to s9_5) and
the account's cell script. The sign-off's slack, clocks and electrical checks ran on s9_2 (setup
+43.6 ps, hold +7.1 ps) and s9_4 (+48.0 ps, +9.6 ps), and passed on both. The tie sharing of
s9_4 and s9_5 is not in the repository, since neither run went into the release. The mixed run
was not measured on the release build.
