Release run at 2598b25
======================

``make signoff`` and then ``make handoff`` and ``make handoff-bad-cases`` ran once from a fresh
clone of commit ``2598b25`` with an empty ``build/``, as the release run of 1.0.1. The commit
holds the fix of the block's slew at the partitions' ``scan_out`` pins (``9ee19b6``), which the
run at ``57f4b75`` had failed on (record "Release run at 57f4b75"). ``make signoff`` rebuilt both
levels from the RTL to GDS (4 threads), drew the pictures, ran the sign-off command on the
partition and then on the block (12 jobs each, ``--record``) and every project check. It took
125 minutes on an otherwise idle machine and counted no failed step. ``make handoff`` took
3 minutes and ``make handoff-bad-cases`` 1 minute.

Verdicts
--------

::

   SIGNOFF PASS rlc_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rlc_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The block's electrical check passed 13 of 13 items, with the worst slew at 265.9 ps
(``u_chan1/rs0_data[248]``, SS) against 320 ps. The partition's worst slew was 221.9 ps.

The mutant check of the block is the only open item::

   OPEN  mutants      1 of 2 items passed, 2360 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The draw, the replacement of mutant 22 (proved equivalent) and the five survivors 13, 16, 20, 25
and 26 are those of the runs at ``eeb0097``, ``74b319d`` and ``57f4b75``. The command is the same
version as in those runs (1.6d), and its proof command lines still carry ``prlimit --cpu=20`` at
``patience = 10``, so the ``tool:`` row of ``rlc_top:mutants`` in ``signoff/pending`` stands with
the reason of each survivor. The control draw gave 15 of 20, against its bar of 14.

Figures
-------

=================================== ========================= =========================
figure (sign-off)                   ``rlc_chan``              ``rlc_top``
=================================== ========================= =========================
setup slack, worst mode and corner  +35.2 ps (``57f4b75``:    +38.9 ps (+29.9)
                                    +31.5)
hold slack, worst mode and corner   +8.9 ps (+10.2), FF       +12.2 ps (+13.5), FF
static IR drop, worst rail          0.37% (0.51%)             1.51% (1.51%)
mutants, main and control draw      90%, 90%                  83.3%, 75%
lines and branches covered          100%, 99.7%               100%, 99.6%
synthesized cells                   87,002                    44,434
placed cells                        107,969 (108,653)         72,448 (74,071)
cell area                           18,793 um2 (18,848)       10,783 um2 (11,036)
power on the workload               38.71 mW (38.74)          288.25 mW (289.86)
=================================== ========================= =========================

The flow's own figures at the final stage, SS setup and FF hold, were +27.5 and +10.0 ps at
the partition and +31.5 and +12.7 ps at the block, the same as the working build at ``9ee19b6``
gave. The routed DEF files of both levels are identical to that build's, since the commits
between ``9ee19b6`` and ``2598b25`` change only documents and records.

Every project check of the run passed, among them::

   flat_timing: func slow setup: worst slack 23.1 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   flat_timing: func fast hold: worst slack 10.0 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   flat_timing: shift fast hold: worst slack 10.0 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   flat_timing: func slow dfi3_ outputs: top share 71.4 ps at dfi3_wrdata[211], budget 85.0 ps: PASS
   flat_timing: func slow dfi0_ inputs: top share 31.9 ps at dfi0_rddata_valid, budget 40.0 ps: PASS
   flat_timing: func slow with derates, core_clk insertion from the block pin: 611.5 ps ... limit 650.0 ps: PASS
   clock_block: block slow func u_chan0 core_clk insertion: 319.0 ps at the top and 263.1 ps in the partition, 582.1 ps in all; limit 650: PASS
   clock_block: block slow func core_clk skew across the block: 47.8 ps, ... without derates; limit 120: PASS
   clock_measure: rlc_chan slow func core_clk skew: 30.6 ps over 26987 registers ...; limit 60: PASS
   cell_report: rlc_chan: hold buffers 3.86% of cell area, under 7%: PASS
   cell_report: rlc_top: hold buffers 1.53% of cell area, under 7%: PASS
   cell_report: rlc_chan: SLVT 4.2% of cells, at most 28%: PASS
   cell_report: rlc_top: SLVT 12.9% of cells, at most 28%: PASS
   ir_sum: VDD summed: 1.739% of 0.701 V (12.2 mV, 1.932% of the SS supply of 0.63 V), at most 3%: PASS
   ir_sum: VSS summed: 1.836% of 0.701 V (12.9 mV, 2.048% of the SS supply of 0.63 V), at most 3%: PASS
   scan_shift_sim: PASS
   eqcheck rlc_chan: pass, EQUIVALENT in 52 s
   eqcheck rlc_top: pass, EQUIVALENT in 7 s
   fourstate: PASS

The top's part of the ``core_clk`` path to a partition pin is 301.0 to 319.0 ps at SS, against
338.9 to 345.4 ps at ``57f4b75``, so the base insertion through the partitions fell from 609.0
to 582.1 ps and the cap on a scheduled offset rose from 41.0 to 67.9 ps. No offset is applied,
and the three planned paths meet setup by 86.4, 431.1 and 101.2 ps. ``doc/offsets.rst`` was
written again from this run's clock checks with ``make offset-table``. Its runs name the commit
as ``2598b25c14da-dirty``, because the partition's sign-off had already rewritten
``runs/signoff.csv`` in the clone when the clock checks ran.

The partition's timing views were written one corner a session, from constraints without the
ports' driving cells, so each view carries its own corner's clock-to-output. At
``dfi_cmd0_valid`` the first entry of the table is 236.8 ps in the slow view, 169.8 ps in the
typical one and 133.1 ps in the fast one.

Hand-off
--------

``make handoff`` wrote 38 files, 1.80 GB, with a manifest that names commit ``2598b25``, clean,
and each level's verdict (PASS for ``rlc_chan``, OPEN for ``rlc_top``). Every check passed::

   handoff_compare: view check: PASS
   handoff_sdc_check: sdc check: PASS
   handoff_manifest: 38 files, 1804986941 bytes, commit 2598b25

The Liberty views agree with the routed layouts at all 96 rows within 5 ps, the largest
difference 3.6 ps (the block's scan inputs, hold at SS). The plain SDC files were timed in 192
rows, both levels, both modes and three corners, and every row matched the project's
constraints timed without the clock-path credit to 0.01 ps. The credit that the plain files
forgo reached 17.7 ps at the partition (``scan_out[3]``, setup at SS) and 47.3 ps at the block
(``res0_data[12]``, hold at SS). ``make handoff-bad-cases`` passed, with every check failing on
its bad input.

The hand-off copied ``doc/offsets.rst`` as committed at ``2598b25``, which was written from the
clock runs at ``57f4b75`` (cap 41.0 ps). Both tables list no applied offset, but the hand-off's
slacks and cap are not this build's. From commit ``189ba90`` on, ``make handoff`` writes the
page from the build's own clock runs.

Cells and power
---------------

``make account`` ran on this build in 7 minutes. Its totals equal the sign-off's 38.71 and
288.25 mW. The top's own 133.4 mW is 45.5 mW of cells and 87.9 mW of reorder SRAMs (57.9 mW of
Liberty power and the limits' 30 mW). The block gained 28,464 cells and the partition 21,563
after synthesis. The record "Cells and power of the release layouts by unit, kind and buffered
net" carries the figures beside those of the earlier layouts.

Not checked
-----------

The run made no proof of its own on the five mutant survivors, and drew no other seed. The
hand-off's offset page is the stale one described above. The bump positions of the drop
analysis are not part of the hand-off.
