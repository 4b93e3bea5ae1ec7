Whole sign-off runs on the layouts with SLVT clock trees
========================================================

Both runs judge the layouts of 40736c4 (SLVT clock trees, delay cells for hold repair after the
tree, M7 straps over the reorder SRAMs), each run alone in one build folder, with ``--record``.

Partition, commit 08be0e3, ``-j 12``, 38 minutes
------------------------------------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 531 s
   PASS  slack        36 of 36 items passed, 542 s
   PASS  corners      11 of 11 items passed, 542 s
   PASS  drc          3 of 3 items passed, 1786 s
   PASS  gatesim      24 of 24 items passed, 1892 s
   PASS  mutants      2 of 2 items passed, 1931 s
   PASS  ir           2 of 2 items passed, 2092 s
   PASS  clocks       16 of 16 items passed, 2297 s
   FAIL  sdc          22 of 23 items passed, 2298 s
           fail limits/shift: set_max_delay: 10 (at most 0.9)
   SIGNOFF FAIL rlc_chan (not signed off): 26 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check but sdc passed, among them slack, corners and electrical with the HB delay cells in
place. The sdc check failed on the 10 ns bound on the raw resets in the shift mode (54df83f),
because the specification's limits cap every ``set_max_delay`` at 0.9 ns in every mode. dc73ca0
takes the bound back to 900 ps; the layout does not depend on it (the flow's constraints kept
900 ps), and the rebuilt netlists are the same. The run has not been repeated since.
The partition drops 0.34% (2.36 mV) at most.

Top, commit dc73ca0, ``-j 14``, 47 minutes
------------------------------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 367 s
   PASS  slack        36 of 36 items passed, 371 s
   PASS  corners      11 of 11 items passed, 373 s
   FAIL  ir           2 of 3 items passed, 1191 s
           fail pending/*: nothing fails under the pending row rlc_top:ir: remove the row
   PASS  lvs          7 of 7 items passed, 1392 s
   OPEN  mutants      1 of 2 items passed, 1491 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2789 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail rlc_chan: no run of its own has judged this GDS; see 'signoff help levels' [open: the check takes only a partition run from the same b
   SIGNOFF FAIL rlc_top (not signed off): 26 passed; failed: ir; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

The drop passes at the top: VSS 1.58% (11.1 mV) and VDD 1.37% at the reorder SRAMs, against 2.03%
and 1.81% before the M7 straps. The ir check failed only because signoff/pending still listed
the old miss; the row is removed. Summed with the partition's 0.34% (``make check-ir``), VDD is
1.70% and VSS 1.92%, against 3%. The levels check found no partition run of this GDS: the
partition's run at 08be0e3 judged the layout before the rebuild at dc73ca0, whose GDS is streamed
anew although its netlist is the same, and that run failed on sdc. Both runs are to be repeated.
