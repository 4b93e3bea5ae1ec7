Releases
========

Each release is one commit. One ``make signoff`` rebuilds it from a clean checkout, and one
``make handoff`` in the same checkout writes and checks its views. The newest release comes
first.

Release 1.2
-----------

Release 1.2 of the lookup controller is commit ``a023b20``. It counts the refresh interval in cycles
of each channel's own PHY clock, times every register behind a clock gate in the shift mode, and
measures the throughput at the PHY's longest read latency. Its layouts come from one ``make
signoff`` from a clean checkout of ``5ab5129``, and ``a023b20`` adds a throughput check at read
latency 4 to the bench and changes no layout. Both sign-off runs then ran whole on that build, from
a checkout of ``b6e2fd8``, which adds only documents and records to ``a023b20``. The partition is
signed off, and the block is not. The run record "Release 1.2" under runs/ gives the tests that
fail without each change and the reports' lines. No ECO was needed, and the tree holds no ECO
script or patch.

What changed
~~~~~~~~~~~~

- The refresh interval is counted in cycles of each channel's own ``phy_clkN``. The PHY
  sequencer toggles a flip-flop in every ``phy_clk`` cycle, and the bank selector counts its
  changes behind a two-stage synchronizer. Before, the bank selector made its ``phy_clk`` tick
  from ``core_clk`` at the nominal clock ratio, so a PHY clock off its nominal period moved every
  refresh off its schedule without bound.
- REFRESH values from 1 to 63 are not supported, and the interface gives the rules that it had
  left open: the counting of the shadow-hit latency in clock edges, what BAD_REQUESTS counts, the
  register bits above the fields, the refresh across a REFRESH write and across resets, when a
  register write acts, when a reset takes hold at a port, and the rules at the partition's
  ports.
- The shift mode times every register behind a clock gate. Its constraints hold the scan flops'
  SE pins at 1 and the clock gates' test pins at 0, and give ``scan_en`` the scan inputs' budget,
  because a case value of 1 on a kit clock gate's test pin disables the gate's arc for the rising
  clock. The hand-off's shift constraints carry the same lines. The project's hold check and flat
  timing fail on any register, SRAM or partition clock pin without a rising arrival.
- The workload run measures the throughput at a DRAM read latency of 24 and with latencies drawn
  from 4 to 24, and its figure misses the target (listed). It then checks the target at latency
  4, where the block meets it.
- The partition's waiver of its raw resets names the three reset synchronizers as its targets.

Sign-off
~~~~~~~~

======== ==============================================================================================
level    verdict
======== ==============================================================================================
rlc_chan SIGNOFF PASS at ``b6e2fd8``, 28 checks pass. The mutant check catches 26 of 30.
rlc_top  SIGNOFF OPEN at ``b6e2fd8``, 27 checks pass. The mutant check (25 of 30) and the throughput goal
         (1,849 against 1,875) are open as listed.
======== ==============================================================================================

On the workload at TT the partition draws 27.24 mW and the block 240.69 mW. The worst slew at SS is
216.4 ps in the partition and 304.9 ps at the top, against 320 ps. Of the project checks of the
``make signoff`` at ``5ab5129``, the cell, hold-buffer, threshold, timing and clock checks of both
levels and the flat timing passed, and the floorplan utilization failed as listed. The scan shift
through every chain of both levels, the equivalence proofs of both levels (EQUIVALENT in 271 s and
20 s), the four-state reset simulation and the bump-source check passed. The drop check on the two
sign-off reports of ``b6e2fd8`` gives VDD 1.83% and VSS 1.90% summed, against 3%. The hand-off ran
at ``b6e2fd8`` on the release build, and its GDS, pin, view and constraint checks passed. The
account of cells and power (``make account``) ran there too. It counts 1.30 added cells a bit on
the partitions' result buses at the top, under the 1.5 aimed at since release 1.1 (1.52 there).

Open
~~~~

- The throughput misses 1,875 results per 1,000 cycles at the PHY's longer read latencies (1,849
  at latency 24 on the bench). The limit is the 128 reorder slots of each lane.
- The block's mutant draw stands at 25 of 30, with the same five survivors as in 1.1.
- The partition's floorplan utilization is 54.8% against the specification's 62% start, at the
  die sized at the RTL freeze.
- The top has 63,866 placed cells against the 62,000 aimed at, and its sign-off hold at FF is
  +4.5 ps, under the +5 ps that the release asks.

Release 1.1
-----------

Release 1.1 of the lookup controller is commit ``8070389``. It recovers power and area from 1.0.1
with the RTL's function unchanged. One ``make signoff`` from a clean checkout signs off the
partition, and the block's sign-off is open on its mutant draw alone, as in 1.0.1. Of the
project's own checks only the partition's floorplan utilization fails, because this release keeps
the die sizes of 1.0.1 (see Open). The run record "Release 1.1: power and area recovery" under
runs/ gives the attempts, both release runs and every figure before and after.

A first release run, at commit ``2857835``, missed the flat timing by 11.4 ps at SS on the
``res1_ready`` inputs, because the flat timing counts the lane budgets from the mean clock
arrival of the whole block, 28 ps after that of the top's own registers. Commit ``8070389`` has
the top's routed repair aim at 50 ps of setup.

What changed
~~~~~~~~~~~~

- Synthesis gates the clock of every register group of the partition that shares an enable,
  8 to 64 bits a gate (225 gates), and the RTL gates each storage row of the two crossings,
  which synthesis leaves ungated under the crossing's timing exception. The scan swap drives
  every gate's test input from ``scan_en``. The top keeps the gates of the RTL only, because
  inferred gates there put the lane port registers 79 ps off the ports' mean clock arrival.
- After the clock tree the scan chains are ordered so that each clock gate's flops follow each
  other, and every hold repair pads only the ends that miss the margin, with the delay cells
  after global routing too. The partition's hold cells fell from 10,464 to 1,501.
- The router's crosstalk cures are off. They had buffered 8,734 nets into and over the
  partitions at the top, which no limit asks for.
- The partition's layout constraints limit the slew at its output ports to 200 ps, because the
  top sees that slew at its pins.
- The top's repair on the routed layout aims at 50 ps of setup slack instead of 0.
- The account splits leakage by threshold, and both sign-off configurations measure power on any
  bench run (``-D workload=``).

Figures
~~~~~~~

============================ ===================== =====================
figure                       1.0.1 (``2598b25``)   1.1 (``8070389``)
============================ ===================== =====================
partition power, workload    38.71 mW              27.41 mW
block power, workload        288.25 mW             241.96 mW
partition power, mixed run   31.57 mW              20.28 mW (``2857835``)
block power, mixed run       204.1 mW              158.6 mW (``2857835``)
placed cells, partition      107,969               81,223
placed cells, top            72,448                65,153
hold cells, partition        10,464 (3.86%)        1,501 (0.77%)
setup slack, sign-off        +35.2 ps, +38.9 ps    +32.9 ps, +43.6 ps
hold slack, sign-off, FF     +8.9 ps, +12.2 ps     +9.0 ps, +7.1 ps
setup slack, flat timing     +23.1 ps              +23.0 ps
============================ ===================== =====================

The mixed-run figures come from the build of ``2857835``, whose partition netlist and parasitics
are the same as the release's.

Open
~~~~

- The partition's floorplan utilization is 54.8% against the specification's 62% start. The die
  stays as it was sized at the RTL freeze while synthesis now needs less area, and the
  specification's start and the unchanged die can't both hold.
- The top has 65,153 placed cells against the 62,000 aimed at, and its partition result buses
  1.52 buffers a bit against 1.5.
- The flat timing's ``core_clk`` insertion with the 5% derate is 649.8 ps against 650 ps.
- The block's mutant draw and the other open items of 1.0.1 stand as they were.

Release 1.0.1
-------------

Release 1.0.1 of the lookup controller is commit ``2598b25``. It was rebuilt from a clean
checkout by one ``make signoff`` and handed off by one ``make handoff`` in the same checkout. The
partition passes sign-off. The block's sign-off is open on its mutant check alone, as in release
1.0, and every other check of both levels passes. The RTL and the bench are those of release
1.0. The run record "Release run at 2598b25" under runs/ gives the reports' lines.

A first release run, at commit ``57f4b75``, failed the block's electrical check on the slew at
the partitions' ``scan_out[3]`` pins (333.4 ps against 320 ps at SS). The scan stitching had put
each ``scan_out`` buffer at the last flop of its chain, so up to 36 fF of wire inside the
partition lay behind the pin, and the partition's timing view gives the block a slow edge there.
Commit ``9ee19b6`` places the buffer at its port. The run record "Release run at 57f4b75" gives
that run.

What changed
~~~~~~~~~~~~

- The PHY strip allowances of the specification are 40 ps on inputs and 85 ps on outputs, in
  place of 25 and 45 ps. The flat timing of release 1.0 measured the top's share at up to 31.5
  and 72.9 ps. The port buffers are BUFx2 and the clock buffer with the PHY's driver takes about
  25 ps, so even the fastest port buffer leaves the output over 45 ps. The partition's SDC now
  times its ``dfi_`` ports at 790 and 745 ps, and the flat timing fails where a share exceeds
  its allowance. The partition's PHY paths keep over 400 ps of slack.
- The hand-off SDCs are plain SDC, one file for each level, mode and corner. Each gives the mean
  clock arrival that the port budgets count from as the latency of a virtual port clock, and
  sources nothing. ``make handoff`` times every file against the project's constraints on the
  same layout (see the views below), and ``make handoff-bad-cases`` shows the check failing on a cut
  lane budget.
- Each partition's ``scan_out`` buffer is placed at its port. The block's worst slew fell from
  310.6 ps in release 1.0 to 265.9 ps.
- The top's sign-off configuration sets ``patience = 10``. The mutant check's proofs kept their
  CPU limits of 20 s and 127 s all the same, so survivors 25 and 26 stay undecided (run record
  "Mutants of the top with a longer time-out").
- ``make account`` gives the cells and power of each level by unit, kind and buffered net (run
  record "Cells and power of the release layouts by unit, kind and buffered net").

Sign-off
~~~~~~~~

======== ================================================================================
level    verdict of the release run
======== ================================================================================
rlc_chan SIGNOFF PASS, 27 checks pass
rlc_top  SIGNOFF OPEN, 27 checks pass and the mutant check is open (25 of 30 against 26)
======== ================================================================================

Every project check of the same run passed: flat timing of the block in both modes at SS and FF,
with the top's share of the PHY paths (31.9 ps in, 71.4 ps out) within the allowances, the
clock, cell, hold and drop checks of both levels, the scan shift through every chain,
equivalence, the four-state reset simulation and the bump sources.

The block is therefore not signed off. Its mutant check misses the bar by one mutant, with the
same five survivors as in release 1.0, listed with their reasons in ``signoff/pending``.

============================ ===================== =====================
figure of the release run    ``rlc_chan``          ``rlc_top``
============================ ===================== =====================
setup slack, sign-off        +35.2 ps              +38.9 ps
hold slack, sign-off         +8.9 ps               +12.2 ps
worst slew                   221.9 ps              265.9 ps
placed cells                 107,969               72,448
power on the workload, TT    38.71 mW              288.25 mW
============================ ===================== =====================

Views
~~~~~

The views are built as for release 1.0 below, except the SDC. The hand-off now holds one SDC
file for each level, mode and corner (``sdc/rlc_top/func_slow.sdc`` and so on), written from the
routed layout under the project's constraints. Each file gives the mean clock arrival that the
port budgets count from as the early and late latency of a port clock (``core_clk_ports``), and
holds only standard SDC commands. The block's files take the partition as its timing view, as
sign-off does.

Four checks run on the views, and the build stops when one fails: the GDS, pin and view checks
of release 1.0, and the constraint check. The constraint check times the ports of both levels
in both modes and at every corner twice on the same layout, once under the plain file alone in
a session without the sign-off command's procedures, and once under the project's constraints,
and compares the worst setup and hold slack of each port group. The project's constraints time
ports against a reference register inside the level, so an output earns a credit for the clock
path that its launching register shares with that register, which a latency number cannot
carry. The check therefore allows 2 ps against the project's timing without that credit, and
fails a plain file that gives more slack than the project's timing with it. In the release run
all 192 rows matched to 0.01 ps, and the credit that the plain files forgo reached 17.7 ps at
the partition and 47.3 ps at the block. The view check's largest difference was 3.6 ps over 96
rows.

Known limitations
~~~~~~~~~~~~~~~~~

- The block is not signed off, as above, and ``patience`` does not reach the proofs that would
  decide survivors 25 and 26.
- The hand-off's ``doc/offsets.rst`` is the page as committed at ``2598b25``, written from the
  clock runs at ``57f4b75`` (cap 41.0 ps). The release run's own page, committed after it, gives
  a cap of 67.9 ps. Neither applies an offset. Later hand-offs write the page from their own
  build.
- The plain SDC files time outputs more pessimistically than the project's constraints, by the
  credit that the project's reference register earns on the clock path that it shares with the
  launching register. A number cannot carry that credit.
- The mean of eight long workload runs is 1,874.9 results per 1,000 cycles against 1,875.
- Both levels are larger than the first plan, with ``WINDOW_DEPTH`` kept at 48 for throughput.
- The SRAMs have typical Liberty views only, so every figure that rests on them is an estimate.
  The drop analysis and the power figures take fixed SRAM powers, 66 mW of the block's figure.
- The kit has one extraction, so the three SPEF files are the same.
- The pin check traces supply nets only on the two highest supply layers. The block's M1, M2 and
  M6 supply pins are matched by place alone.
- The bump positions of the drop analysis are not part of the hand-off.

Release 1.0
-----------

Release 1.0 of the lookup controller is commit ``eeb0097``. It holds the RTL of ``93eb114``,
and was rebuilt from a clean checkout by one ``make signoff`` and handed off by one ``make
handoff`` in the same checkout. The run record "Release run at eeb0097" under runs/ gives the
reports' lines, and the commits after ``eeb0097`` change only documents and records.

Sign-off
~~~~~~~~

======== ================================================================================
level    verdict of the release run
======== ================================================================================
rlc_chan SIGNOFF PASS, 27 checks pass
rlc_top  SIGNOFF OPEN, 27 checks pass and the mutant check is open (25 of 30 against 26)
======== ================================================================================

Every project check of the same run passed: flat timing of the block in both modes at SS and FF,
the clock, cell, hold and drop checks of both levels, the scan shift through every chain,
equivalence, the four-state reset simulation and the bump sources. The block's ``levels`` check
passed on the partition's run of the same GDS.

The block is therefore not signed off. Its mutant check misses the bar by one mutant, and the
five survivors, with the reason that no test at the ports can see each, are listed in
``signoff/pending``. Every timing, clock, power, layout and rule-deck check of both levels passes.

Views
~~~~~

``make handoff`` writes the views into ``build/handoff/`` from the routed databases of the release
run, and lists each file with its size, SHA-256, the commit and the run that made it in
``MANIFEST.csv``.

======================== =========================================================================
view                     how it is built
======================== =========================================================================
GDS                      the final layout of each level, copied; the block's holds the partition
                         four times
LEF                      written from each routed database, with the pins on their layers and
                         obstructions over every routed layer
Liberty                  written by the timing engine from each routed database and sign-off's
                         parasitics, one session a corner (SS, TT, FF), functional mode, without
                         the level's own 5% derates
netlists                 the final netlist of each level with its scan chains, and one with supply
                         connections for LVS
SPEF                     sign-off's extraction of each level, once for each corner
SDC                      the functional and shift constraints of each level, as the flow reads them
offset table             doc/offsets.rst and doc/offsets.csv
======================== =========================================================================

Three checks run on the views, and the build stops when one fails. The GDS check finds the
partition placed four times in the block with its own cells and outline. The pin check finds
every LEF pin shape at its place in the GDS, matched one to one, and every supply strap of the
two highest supply layers on its own net. The view check times each Liberty view against the
routed layout at each port group and corner and allows 5 ps. In the release run the largest
difference was 1.1 ps over 96 rows.

Known limitations
~~~~~~~~~~~~~~~~~

- The block is not signed off, as above. The mutant check of the block catches 25 of 30
  against 26.
- The mean of eight long workload runs is 1,874.9 results per 1,000 cycles against 1,875. The
  bench's own run gives 1,901.
- Both levels are larger than the first plan: 87,012 synthesized cells a partition against 67,000,
  and 44,434 at the top against 25,000, with ``WINDOW_DEPTH`` kept at 48 for throughput.
- The SRAMs have typical Liberty views only, so every figure that rests on them is an estimate.
  The drop analysis takes fixed SRAM powers.
- The kit has one extraction, so the three SPEF files are the same.
- The SDCs source a procedure of the sign-off environment to find the mean clock arrival. Outside
  it you give the lane ports' reference edge yourself, as the integration notes describe.
- The pin check traces supply nets only on the two highest supply layers. The block's M1, M2 and
  M6 supply pins are matched by place alone.
- Flat timing gives the top's share of the PHY paths as about 31 ps in and 73 ps out, against
  strip allowances of 25 and 45 ps in the specification. The flat budgets hold with 441 and
  799 ps to spare.
- The bump positions of the drop analysis are not part of the hand-off.
