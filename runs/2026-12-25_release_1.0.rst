Release run at eeb0097
======================

``make signoff`` and then ``make handoff`` ran once from a fresh clone of commit ``eeb0097``
with an empty ``build/``. ``make signoff`` rebuilt both levels from the RTL to GDS (4 threads),
drew the pictures, ran the sign-off command on the partition and then on the block (12 jobs each,
``--record``) and every project check. It took 161 minutes and counted no failed step. ``make
handoff`` took 3 minutes. Both runs found no lock to compare (``N/A lock``), since the clone
stands alone.

The RTL is that of ``93eb114``, and the layout scripts and constraints are those of the clean
run at ``5c4c769``. Since then the bench gained the idle-hit and PHY-reset credit checks, and the
hand-off pin check traces supply nets.

Verdicts
--------

::

   SIGNOFF PASS rlc_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rlc_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The block's one open check::

   OPEN  mutants      1 of 2 items passed, 2612 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         note: survivor 13 (all): rtl/chan/rlc_chan_regs.sv:47: 'corrected && !corrected_full' inverted ...
         note: survivor 16 (all): rtl/chan/rlc_cmd_crossing.sv:40: u_chan1.u_cmd_crossing.push_stopped[4] stuck at 1
         note: survivor 20 (all): rtl/common/rlc_clock_gate.sv:4: ... clk inverted at pin CLK of u_chan0.u_window.group[0].u_gate.u_cell
         note: survivor 25 (all): bit 28 of 'or' inverted, in the logic of u_chan1.u_shadow.referenced
         note: survivor 26 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_chan1.u_bank_select.elapsed

Survivor 9 of the run at ``5c4c769`` is caught now, by the shadow run's idle hit, as
runs/2026-12-25_top_mutants.rst expected. The draw was the same, since the RTL did not change.

Figures
-------

Every figure of the sign-off runs equals that of the clean run at ``5c4c769``, and
``runs/signoff.csv`` came out unchanged. So did the placed cells, cell area and wire length of both levels.

=================================== ================== ==================
figure (sign-off)                   ``rlc_chan``       ``rlc_top``
=================================== ================== ==================
setup slack, worst mode and corner  +41.7 ps           +27.5 ps
hold slack, worst mode and corner   +10.4 ps           +12.9 ps
static IR drop, worst rail          0.40%              1.51%
mutants, main and control draw      90%, 90%           83.3%, 75%
lines and branches covered          100%, 99.7%        100%, 99.6%
synthesized cells                   87,012             44,434
placed cells                        107,679            73,074
die area                            28,483 um2         174,234 um2
power on the workload               39.0 mW            289.4 mW
=================================== ================== ==================

The project checks gave the same figures as at ``5c4c769``, among them::

   flat_timing: func slow setup: worst slack 10.8 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   clock_block: block slow func u_chan3 core_clk insertion: 357.2 ps at the top and 231.2 ps in the partition, 588.4 ps in all; limit 650: PASS
   clock_block: block slow func core_clk skew across the block: 34.1 ps, ... without derates; limit 120: PASS
   cell_report: rlc_chan: hold buffers 3.78% of cell area, under 7%: PASS
   cell_report: rlc_top: hold buffers 2.20% of cell area, under 7%: PASS
   ir_sum: VDD summed: 1.774% of 0.699 V (12.4 mV, 1.970% of the SS supply of 0.63 V), at most 3%: PASS
   ir_sum: VSS summed: 1.880% of 0.699 V (13.1 mV, 2.081% of the SS supply of 0.63 V), at most 3%: PASS

Hand-off
--------

``make handoff`` wrote 31 files, 1.79 GB, and a manifest that names commit ``eeb0097``, clean,
and each level's verdict (PASS for ``rlc_chan``, OPEN for ``rlc_top``). Its checks passed::

   rlc_top: 462 of 462 supply pin shapes on a strap of their own net
   rlc_top: 3198 pins, 3196 of them signals, checked against build/handoff/gds/rlc_top.gds
   rlc_chan: 64 of 64 supply pin shapes on a strap of their own net
   rlc_chan: 1509 pins, 1507 of them signals, checked against build/handoff/gds/rlc_chan.gds
   pin check: PASS
   view check: PASS

The Liberty views agree with the routed layouts at all 96 port-group rows within 5 ps, the
largest difference 1.1 ps (the block's scan inputs, hold at FF). The block's 1,152 supply pin
shapes on M1, M2 and M6 are matched by place only. ``make handoff-bad-cases`` then ran in the
same clone, and each of the seven bad inputs failed its check, the moved M9 strap among them::

   handoff_cases: moved_supply_pin: failed as it must: handoff_pins: rlc_top: supply pin VDD on M9 at (702.2, -0.009) lies on a strap of VSS in the GDS: FAIL
   handoff_cases: PASS, every check failed on its bad input

Not run
-------

CI was not run on this clone, and ``make model`` was not run again, since neither the RTL nor
the models changed.
