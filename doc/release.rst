Release 1.0
===========

Release 1.0 of the lookup controller is commit ``eeb0097``. It holds the RTL of ``93eb114``,
and was rebuilt from a clean checkout by one ``make signoff`` and handed off by one ``make
handoff`` in the same checkout. The run record "Release run at eeb0097" under runs/ gives the
reports' lines, and the commits after ``eeb0097`` change only documents and records.

Sign-off
--------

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
-----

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
-----------------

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
