SLVT clock trees, delay cells for hold and M7 straps over the reorder SRAMs
===========================================================================

Three misses of the routed layouts at 0302698 had causes that the reports showed directly.

Clock insertion
---------------

The partition's tree was built from RVT buffers: the clock tree step chose them, since the
configuration named no buffer list (687 BUFx10, 490 BUFx12f and 122 BUFx16f, all ``_R``). Its
estimate put core_clk at 336 to 358 ps, and the routed partition took 311 to 357 ps at SS against
its 265 ps budget. The top's trunk and strip buffers were LVT.

Fix: the tree takes SLVT buffers only (``-buf_list`` and ``-root_buf`` in the clock tree settings),
and the top's trunk, ``phy_clkN`` strip buffers and reorder-gate buffers are SLVT too.

Hold buffers
------------

Hold repair padded with BUFx2 and BUFx4 (13,527 and 4,804 in the partition), mostly at the scan
inputs and SRAM inputs at FF. The kit's HB1xp67 to HB4xp67 give more delay for their area, and
the platform bars them with every other ``*xp*`` cell.

A first run freed them in every layout step (run 4a and 19a below). Repair then also took them as
port buffers, rebuffers and slew buffers (about 1,550 in the partition), and the top missed setup
by 2.3 ps on one result-bus path through a slew-buffer chain that began with an HB1xp67::

   load_slew25299/Y (HB1xp67_ASAP7_75t_SL)     56.4  707.8
   ...
   -2.3   slack (VIOLATED)

The kept fix frees them for the hold repair after the clock tree only (flow/cts.tcl). The hold
repairs at global route and on the routed layout still use BUFx2 and BUFx4.

IR drop at the reorder SRAMs
----------------------------

The top's drop map of the run at 0302698 put the ten worst points of both rails on the reorder
SRAMs' supply pins (VSS 11.1 to 14.2 mV), with the cells beside them under 7 mV. An SRAM is 8.36 um
wide and the core's M7 straps stand 10.8 um apart, so its current ran along M6 to reach M7.

Fix: the SRAMs' own grid adds M7 straps at a 2.88 um pitch, joined to M6 and M8. The top's drop
has not been measured on this layout yet.

Figures
-------

The figures come from the flow's final report (extracted, SS setup, FF hold), ``make checks``,
``make clock-checks`` and ``make flat-timing``, run on the layouts of 40736c4 before it was
committed (the reports name 0302698 with uncommitted changes of the same content).

=================================  ==============  ==============  ==============
figure                             0302698         run 4a / 19a    40736c4
=================================  ==============  ==============  ==============
partition setup at SS (ps)         +33.4           +24.6           +15.2
partition hold at FF (ps)          +10.0           +10.2           +10.5
partition cells                    117,240         109,303         109,013
partition hold buffers             7.47%           3.61%           3.77%
top setup at SS (ps)               +6.5            -2.3            +33.7
top hold at FF (ps)                +13.2           +13.9           +13.3
top cells                          78,766          72,107          73,347
top hold buffers                   5.62%           not run         1.28%
partition core_clk tree, SS (ps)   311 to 357      not run         235 to 266
core_clk insertion, SS (ps)        763 to 786      not run         575 to 587
flat insertion with derates (ps)   825             not run         618
flat setup, shift, SS (ps)         -232.5          not run         +227.1 / -356.3
flat hold at FF (ps)               +10.0           not run         +10.5
=================================  ==============  ==============  ==============

The shift-mode row of flat timing (+227.1 ps) was taken with the raw resets bounded to one shift period
(54df83f). The partition's whole sign-off run at 08be0e3 then failed its sdc check, because the
specification's limits cap every set_max_delay at 0.9 ns in every mode::

   FAIL  sdc          22 of 23 items passed, 2298 s
           fail limits/shift: set_max_delay: 10 (at most 0.9)

The bound went back to 900 ps (dc73ca0), and flat timing of the shift mode on the same layouts
misses at 13,538 endpoints by up to 356.3 ps (-356.3 in the table). The worst path takes 473 ps from ``core_rst_n`` to
the pin of ``u_chan3`` and 765 ps inside it, 340 ps of which are three HB4xp67 hold cells. The
next fix splits the 900 ps between the levels, so that each level's own bound leaves the other's
share. Every other check of that partition run passed (26 of 27, slack, corners, electrical, drc,
ir, mutants and gatesim among them). Router violations stayed at 0 on both levels, and the
rebuilt layouts of dc73ca0 have the same netlists as those measured above.
