Clean sign-off run at 5c4c769
=============================

``make signoff`` ran once from a fresh clone of commit ``5c4c769`` with an empty ``build/``:
synthesis and the flow of both levels to GDS (4 threads), the pictures, the sign-off command on
the partition and then on the block (12 jobs each, in the same build, with ``--record``), and the
project's checks. The partition's run took about 50 minutes and the block's about 65. The runs found no lock
to compare (``N/A lock``), as in CI, since the clone stands alone.

Verdicts
--------

::

   SIGNOFF PASS rlc_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rlc_top (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The block's ``levels`` check passed on the partition's run of the same GDS and RTL, which the
earlier runs, made in different build folders, could not show. Its only failure::

   FAIL  mutants      1 of 2 items passed, 2964 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
         note: survivor 9 (all): rtl/top/rlc_xbar.sv:53: 'stage_slot[p] == head_slot' stuck at 0, in the logic of u_xbar0.arrival_hit

The row for it was taken out of ``signoff/pending`` before the run, since the draw of the new RTL
could have passed. It stands there again with its figure. Survivor 9 is new: it turns off the
crossbar's head bypass, which costs a shadow hit a cycle or two. On the RTL of the freeze the
shadow run's 12-cycle bound caught it, since hits took 12 cycles there. Hits now take 10 at most,
and the interface specification bounds the latency without fixing it, so no port-level check sees
the extra cycles. The other five survivors of the draw are those of the earlier runs, each with
the reason given in ``signoff/pending``.

Figures
-------

=================================== ================== ==================
figure (sign-off)                   ``rlc_chan``       ``rlc_top``
=================================== ================== ==================
setup slack, worst mode and corner  +41.7 ps           +27.5 ps
hold slack, worst mode and corner   +10.4 ps           +12.9 ps
static IR drop, worst rail          0.40%              1.51%
mutants, main and control draw      90%, 90%           80%, 75%
lines and branches covered          100%, 99.7%        100%, 99.6%
synthesized cells                   87,012             44,434
placed cells                        107,679            73,074
die area                            28,483 um2         174,234 um2
power on the workload               39.0 mW            289.4 mW
=================================== ================== ==================

The figures are written to ``runs/signoff.csv``. The layouts are the same cell for cell as those
of the run at the same commit in another build (``runs.csv``, rows ``rlc_chan_route_6`` and
``rlc_top_route_22``).

Project checks
--------------

``make signoff`` runs every project check after the two sign-off runs, on the same build. All of
them passed, and the target counted one failed step, the block's sign-off run. The whole target
took 166 minutes.

========================= ======================================================================
step                      result
========================= ======================================================================
``make checks``           6 passed, 0 failed: SLVT 4.0% and 10.2%, hold buffers 3.78% and 2.20%,
                          partition utilization 60.26% at synthesis, timing of both levels in
                          both modes, IR summed VDD 1.774%, VSS 1.880% of 0.699 V
``make clock-checks``     3 passed: insertion 584.9 to 588.4 ps at SS, PHY 110.0 ps, skew 29.6 ps
                          in the partition and 16.8 ps at the top
``make flat-timing``      PASS: func +10.8 ps SS setup and +10.5 ps FF hold, shift +206.7 ps and
                          +10.5 ps, insertion 619.4 ps and skew 37.3 ps with derates
``make scan-sim``         PASS: all 36 chains of the block and the partition's 8 shift through
``make eqcheck``          both final netlists EQUIVALENT to the RTL
``make fourstate``        PASS
``make ir-sources-check`` the committed bump sources match the top's straps
========================= ======================================================================

Hold at FF and hold buffers
---------------------------

============ =============== ================== ================== ====================
level        hold buffers     FF hold, func      FF hold, shift     worst endpoint
             (cell area)
============ =============== ================== ================== ====================
rlc_chan     3.78%           +10.4 ps           +10.6 ps           scan inputs of the
                                                                   window and command
                                                                   crossing
rlc_top      2.20%           +13.2 ps           +13.2 ps           scan input of a
                                                                   crossbar flop
block, flat  n/a             +10.5 ps           +10.5 ps           flat timing
============ =============== ================== ================== ====================

The levels' figures come from ``make check-timing`` (``hold_check``) on each level's final
netlist and parasitics with its own constraints, the flat ones from ``make flat-timing``.

Hand-off views
--------------

``make handoff`` ran once afterwards in the same clone (2 minutes). It wrote 31 files, 1.79 GB,
into ``build/handoff/`` with their manifest, which names the commit ``5c4c769-dirty``, since the
sign-off runs had rewritten ``runs/signoff.csv`` in the clone, and each level's sign-off verdict
(PASS for ``rlc_chan``, FAIL for ``rlc_top``). Its checks passed:

- GDS: the block places four copies of ``rlc_chan``, whose 270 cells and outline equal the
  partition's own GDS.
- Pins: every pin shape of both LEFs on M1, M2, M4, M5, M6 and M8 is in the GDS at its place.
  The block's M9 supply pins, new at ``333f5dc``, are in its LEF but the check does not count
  that layer, and it says nothing about it. That is a fault of the check, and it stays open.
- Liberty views against the routed layouts: all 96 port-group rows agree within 5 ps, the
  largest difference 1.1 ps (the block's scan inputs, hold at FF).

Not a release: the hand-off ran in a clone whose record file the sign-off runs had changed, and
doc/release.rst is not written.
