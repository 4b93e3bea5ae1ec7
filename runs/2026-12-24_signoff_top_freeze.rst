Whole sign-off run of the top at the RTL freeze
===============================================

``signoff run signoff/rlc_top.toml -j 10 --record`` ran alone on the routed top of commit 0302698
(frozen RTL, layout unchanged since 83b2ac5), in 63 minutes. It is the first whole run of the top
that ended. The partition's whole run (SIGNOFF PASS, commit 7c21f56, same partition RTL, GDS and
configuration) was linked in as build/signoff/rlc_chan.

Result: ``SIGNOFF OPEN rlc_top (not signed off): 26 passed; open: mutants, ir, levels``. Every open
item is listed in signoff/pending.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 739 s
   PASS  corners      11 of 11 items passed, 741 s
   PASS  lvs          7 of 7 items passed, 1333 s
   OPEN  ir           1 of 2 items passed, 1465 s
           fail drop/VSS: 2.0331 % (at most 2), 14.2 mV at u_rob0.u_bank2.u_macro (172.45, 228.24)
   PASS  routing      5 of 5 items passed, 1717 s
   OPEN  mutants      1 of 2 items passed, 2934 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  clocks       10 of 10 items passed, 3569 s
   PASS  drc          3 of 3 items passed, 3792 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail rlc_chan: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF OPEN rlc_top (not signed off): 26 passed; open: mutants, ir, levels

The levels check does not take the partition's run from another build folder, although its GDS
(sha256 4106de15...) and RTL are the same, so the partition's run must be repeated in the same
build as the top's.

The drop map (ir/VSS.voltage.csv) puts the ten worst points of both rails on the reorder SRAMs'
supply pins (VSS 11.1 to 14.2 mV, VDD 10.2 to 12.7 mV), while the cells beside them drop under
7 mV. The 8.36 um wide SRAMs sit between M7 straps at a 10.8 um pitch, so their current runs along
the M6 straps first.

Survivors of the top's mutants, as the run names them: a command crossing's stop flag stuck at 1
(channel 1), an inverted window clock gate input (channel 0), a bank timer constant bit (channel
1), and one bit of the shadow's referenced vector (channel 1), plus the control draw's misses.
