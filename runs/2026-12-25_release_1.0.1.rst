Release run at 57f4b75
======================

``make signoff`` and then ``make handoff`` ran once from a fresh clone of commit ``57f4b75``
with an empty ``build/``, as the release run of 1.0.1. ``make signoff`` rebuilt both levels from
the RTL to GDS (4 threads), drew the pictures, ran the sign-off command on the partition and then
on the block (12 jobs each, ``--record``) and every project check. It took 183 minutes and
counted one failed step, the sign-off run of the block. The machine also ran layouts and checks
of the following commits during part of it, so the times are longer than on an idle machine.

The RTL and the bench are those of release 1.0. The layouts differ from those of 1.0, because
the partition's PHY allowances changed its constraints: synthesis gave 87,002 cells in place of
87,012, and the block saw new timing views of the partition.

Verdicts
--------

::

   SIGNOFF PASS rlc_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rlc_top (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The block's failed check::

   FAIL  electrical   11 of 13 items passed, 750 s
         fail slew/func/SS: 8 pins over; worst u_chan2/scan_out[3] 0.3334 ns (at most 0.32), wire36414/A 0.3334 ns (at most 0.32)
         fail slew/shift/SS: 8 pins over; worst u_chan2/scan_out[3] 0.3334 ns (at most 0.32), wire36414/A 0.3334 ns (at most 0.32)

The eight pins are ``u_chanN/scan_out[3]`` of the four partitions and the strip buffer that each
drives, from 332.9 to 333.4 ps. In release 1.0 the worst slew of the block was 310.6 ps, at
``u_chan2/scan_out[4]``, so these pins stood near the limit before.

The mutant check gave 25 of 30 with the same five survivors as at ``eeb0097``, listed with the
reason of each in ``signoff/pending``.

Cause of the slew
-----------------

The scan stitching places the buffer that drives ``scan_out[N]`` at the last flop of chain N.
The partition's ``scan_out`` pins lie on its south edge, so the net from the buffer to the pin
ran across the partition. A timing session of the block timed flat, with the parasitics of both
levels, found 35.5 fF of wire on ``u_chan2/scan_out[3]``, 162.7 ps of slew at the buffer inside
the partition and 285.6 ps at the strip buffer. The block's sign-off times the partition through
its timing view, which puts the whole wire behind the pin and gives 333.4 ps. The partition's own
sign-off loads the pin with 5 fF and saw at most 207 ps on any pin.

Commit ``9ee19b6`` places each ``scan_out`` buffer at its port, so that repair takes the long
wire on the chain's side. Both levels were laid out again in the working build at that commit:

============================================ ================ ================
figure                                       ``57f4b75``      ``9ee19b6``
============================================ ================ ================
worst slew of the block, sign-off, SS        333.4 ps (fail)  265.9 ps
slew at ``u_chan2/scan_out[3]``, flow SPEF   333.8 ps         17.7 ps
partition setup and hold, flow, SS and FF    +22.9, +10.5 ps  +27.5, +10.0 ps
block setup and hold, flow, SS and FF        +32.1, +13.8 ps  +31.5, +12.7 ps
placed cells, partition and block            108,653, 74,071  107,969, 72,448
============================================ ================ ================

At ``9ee19b6`` the block's electrical check, run alone (``signoff run signoff/rlc_top.toml
--only electrical``), passed 13 of 13 items. The scan shift simulation, the cell and hold checks
of both levels, the flat timing and equivalence of both levels also passed there. The full
release run at ``9ee19b6`` has not been made.

Figures
-------

=================================== ======================= =======================
figure (sign-off)                   ``rlc_chan``            ``rlc_top``
=================================== ======================= =======================
setup slack, worst mode and corner  +31.5 ps (1.0: +41.7)   +29.9 ps (1.0: +27.5)
hold slack, worst mode and corner   +10.2 ps (1.0: +10.4)   +13.5 ps (1.0: +12.9)
static IR drop, worst rail          0.51% (1.0: 0.40%)      1.51% (1.0: 1.51%)
mutants, main and control draw      90%, 90%                83.3%, 75%
lines and branches covered          100%, 99.7%             100%, 99.6%
synthesized cells                   87,002 (1.0: 87,012)    44,434
placed cells                        108,653 (1.0: 107,679)  74,071 (1.0: 73,074)
power on the workload               38.7 mW (1.0: 39.0)     289.9 mW (1.0: 289.4)
=================================== ======================= =======================

Every project check of the run passed, among them::

   flat_timing: func slow setup: worst slack 9.0 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   flat_timing: func fast hold: worst slack 10.5 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   flat_timing: func slow dfi3_ outputs: top share 72.0 ps at dfi3_wrdata[214], budget 85.0 ps: PASS
   flat_timing: func slow dfi0_ inputs: top share 32.2 ps at dfi0_rddata_valid, budget 40.0 ps: PASS
   clock_block: block slow func u_chan3 core_clk insertion: 345.4 ps at the top and 263.6 ps in the partition, 609.0 ps in all; limit 650: PASS
   clock_block: block slow func core_clk skew across the block: 47.4 ps, ... without derates; limit 120: PASS
   cell_report: rlc_chan: hold buffers 4.11% of cell area, under 7%: PASS
   cell_report: rlc_top: hold buffers 1.75% of cell area, under 7%: PASS
   cell_report: rlc_top: SLVT 16.5% of cells, at most 28%: PASS
   ir_sum: VDD summed: 1.742% of 0.701 V (12.2 mV, 1.935% of the SS supply of 0.63 V), at most 3%: PASS
   ir_sum: VSS summed: 2.022% of 0.701 V (14.2 mV, 2.252% of the SS supply of 0.63 V), at most 3%: PASS
   scan_shift_sim: PASS
   eqcheck rlc_chan: pass, EQUIVALENT in 92 s
   eqcheck rlc_top: pass, EQUIVALENT in 12 s
   fourstate: PASS

The partition's clock tree is longer than in 1.0 (263.6 ps inside the partition against 231.2),
so the base insertion through the partitions rose from 588.4 to 609.0 ps and the cap on a
scheduled offset fell from 61.6 to 41.0 ps. No offset is applied, and the three planned paths
meet setup by 66.3, 442.7 and 105.3 ps. ``doc/offsets.rst`` was written again from this run's
clock checks. Its runs name the commit as ``57f4b7577c7c-dirty``, because the partition's
sign-off had already rewritten ``runs/signoff.csv`` in the clone when the clock checks ran.

Hand-off
--------

``make handoff`` took 5 minutes and wrote 38 files, 1.83 GB, with a manifest that names commit
``57f4b75``, clean, and each level's verdict (PASS for ``rlc_chan``, FAIL for ``rlc_top``).
Every check passed::

   handoff_pins: rlc_top: 462 of 462 supply pin shapes on a strap of their own net
   handoff_pins: rlc_chan: 64 of 64 supply pin shapes on a strap of their own net
   handoff_compare: view check: PASS
   handoff_sdc_check: sdc check: PASS

The Liberty views agree with the routed layouts at all 96 rows within 5 ps, the largest
difference 4.1 ps (the block's scan inputs, hold at SS). The plain SDC files were timed in 192
rows, both levels, both modes and three corners. Every row matched the project's constraints
timed without the clock-path credit to 0.01 ps. The credit that the plain files forgo on
outputs reached 13.4 ps at the partition and 50.3 ps at the block (its ``req`` outputs, hold at
SS). ``make handoff-bad-cases`` passed in 2 minutes, with every check failing on its bad input,
the new cut lane budget among them::

   handoff_cases: cut_lane_budget: failed as it must: handoff_sdc_check: rlc_top  func  slow    req inputs    setup  29.71  29.71  129.71 ...  FAIL

Not checked
-----------

The full release run at ``9ee19b6`` has not been made. On its layouts in the working build,
``signoff run signoff/rlc_chan.toml -j 6`` gave ``SIGNOFF PASS rlc_chan: 29 passed`` in 78
minutes, and the block's electrical check passed alone. A full run of the block beside the
partition's was stopped when the machine ran out of memory, so the block's other sign-off checks
stand at ``57f4b75``. The hand-off of ``57f4b75`` carries the layouts with the slew failure.

The release run at ``2598b25``, which holds the fix, was made later (record "Release run at
2598b25"): the partition passed, and the block was open on its mutant check alone.
