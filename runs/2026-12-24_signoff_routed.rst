Sign-off of the routed layouts
==============================

These are the lines of the first whole sign-off runs on the routed layouts, with ``--record``,
four jobs for the partition and two for the top. Each ran in a checkout of its own commit with
the layouts that the flow built at that commit, one after the other where memory allowed: a top
run beside the partition's was stopped twice by the machine's out-of-memory killer, with the
sign-off process of the top at 10 and 18 GB.

Partition
---------

Commit 7c21f56, layout of run ``2026-12-24_rlc_chan_route_3``, 108 min 40 s. Every check
passes. The partition's RTL, netlist and GDS are the same at the RTL freeze (83b2ac5), which
changed only the top's RTL; the bench of this run ran the top's RTL from before the freeze.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 453 s
   PASS  crossings    6 of 6 items passed, 614 s
   PASS  equiv        6 of 6 items passed, 1310 s
   PASS  rtl          7 of 7 items passed, 2134 s
   PASS  bench        16 of 16 items passed, 2166 s
   PASS  parasitics   3 of 3 items passed, 2266 s
   PASS  electrical   13 of 13 items passed, 2266 s
   PASS  slack        36 of 36 items passed, 2273 s
   PASS  corners      11 of 11 items passed, 2273 s
   PASS  coverage     3 of 3 items passed, 3395 s
   PASS  power        4 of 4 items passed, 4186 s
   PASS  ir           2 of 2 items passed, 4880 s
   PASS  exceptions   3 of 3 items passed, 5055 s
   PASS  constrained  19 of 19 items passed, 5057 s
   PASS  clocks       16 of 16 items passed, 5057 s
   PASS  sdc          23 of 23 items passed, 5059 s
   PASS  macros       11 of 11 items passed, 5331 s
   PASS  routing      6 of 6 items passed, 5442 s
   PASS  drc          3 of 3 items passed, 5902 s
   PASS  gatesim      24 of 24 items passed, 6066 s
   PASS  mutants      2 of 2 items passed, 6506 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_read_results_per_kcycle=1901 bench_cycles=12266 synth_cells=87926 die_area_um2=28483 core_area_um2=27752 cell_area_um2=19779 wire_lengt
   SIGNOFF PASS rlc_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

Commit 300eef6 (the frozen RTL), layout of run ``2026-12-24_rlc_top_route_18``, two jobs. The
run's design-rule check works through the top's die in windows at about one a minute, so three
checks were run again alone, each with ``--only`` and an output folder of its own: gatesim with
three jobs, mutants with four and drc with eight. The lines of the whole run that had finished
when the session ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  crossings    5 of 5 items passed, 257 s
   PASS  grid         7 of 7 items passed, 394 s
   PASS  placement    4 of 4 items passed, 724 s
   PASS  equiv        6 of 6 items passed, 1250 s
   PASS  lvs          7 of 7 items passed, 1333 s
   PASS  power        7 of 7 items passed, 1393 s
   PASS  rtl          6 of 6 items passed, 1856 s
   PASS  macros       11 of 11 items passed, 2099 s
   FAIL  ir           1 of 2 items passed, 2340 s
           fail drop/VSS: 2.0331 % (at most 2), 14.2 mV at u_rob0.u_bank2.u_macro (172.45, 228.24)
   PASS  parasitics   3 of 3 items passed, 2532 s
   PASS  electrical   13 of 13 items passed, 2532 s
   PASS  slack        36 of 36 items passed, 2533 s
   PASS  corners      11 of 11 items passed, 2533 s
   PASS  routing      5 of 5 items passed, 3728 s
   PASS  bench        19 of 19 items passed, 4105 s
   PASS  coverage     3 of 3 items passed, 4115 s
   PASS  gatesim      24 of 24 items passed, 6038 s
   PASS  exceptions   3 of 3 items passed, 7554 s
   FAIL  clocks       10 of 11 items passed, 7555 s
           fail pending/*: nothing fails under the pending row rlc_top:clocks: remove the row
   PASS  constrained  19 of 19 items passed, 7555 s
   PASS  sdc          26 of 26 items passed, 7558 s
   OPEN  mutants      1 of 2 items passed, 13898 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/urbino-rlc/snap_top2_build/signoff/rlc_top/muta

``--only gatesim``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 406 s

``--only mutants``:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1392 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/urbino-rlc/snap_top2_build/signoff_only/mutants

``--only drc``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2593 s

