Integration notes
=================

The lookup controller is one hardened block, ``rlc_top``, 706.752 x
246.528 um in ASAP7. It holds four copies of the channel partition
``rlc_chan`` in a row along its south edge, each above the PHY of its
RLDRAM3 channel, and a band of lane logic and reorder SRAMs along its
north edge. The chip carries two copies of the block, one for each
lookup pipeline. These notes tell you what you receive with the block
and what the chip around it must provide.

Every figure below names the commit or run that made it. Unless a
sentence says otherwise, the layouts are those of commit ``5c4c769``,
built from a clean checkout by ``make signoff``. The release run of
release 1.0, at commit ``eeb0097``, rebuilt them from a clean checkout
with the same sign-off figures, cell counts and wire lengths, and built
the hand-off from them.

What you receive
----------------

You build the hand-off with ``make handoff``. It copies the layouts,
netlists and parasitics of both levels, writes the timing and layout
views from the routed databases, checks them, and writes everything
into ``build/handoff/``. It stops unless the sign-off runs in
``build/signoff/`` judged the same final layouts that it hands off, and
unless the commit of the checkout is known.

============================== ===================================================================
file                           content
============================== ===================================================================
``gds/rlc_top.gds``            the block's layout, holding the partition four times
``gds/rlc_chan.gds``           the partition's layout, for reference
``lef/rlc_top.lef``            the block's layout view with its outline, pins and obstructions
``lib/rlc_top_slow.lib``       timing view at SS (0.63 V, 100 C), and ``_typical`` and ``_fast``
                               at TT and FF
``netlist/rlc_top.v``          the routed netlist
``netlist/rlc_top.pg.v``       the routed netlist with supply connections, for LVS
``spef/rlc_top_SS.spef``       parasitics of the sign-off extraction, and ``_TT`` and ``_FF``
``sdc/rlc_top/func_slow.sdc``  constraints of the functional mode at SS, and ``_typical`` and
                               ``_fast`` at TT and FF, and ``shift_*`` for the scan shift mode
``doc/offsets.rst``            the scheduled clock offsets, with ``offsets.csv``
``MANIFEST.csv``               every file with its size, SHA-256, commit and the run that made it
``*_check.txt``                the reports of the GDS, pin, view and constraint checks
============================== ===================================================================

The partition's own views, netlists, parasitics and constraints come
in the same folders under ``rlc_chan``. You need them only to time the
block flat.

The kit has one extraction, so the three SPEF files are the same. The
timing views leave out the block's own 5% derates, because your
constraints derate the views' arcs like any cell's. They count the
``core_clk`` insertion into every arc from the clock pin, so you time
the block from its pin and need no latency of your own for it.

The SRAMs of the kit have typical Liberty views only, which all three
corners take with a 10% derate. Every timing view, the flat timing and
the clock figures at the SRAM pins rest on these models, so their
figures are estimates. The drop analysis takes fixed SRAM powers (see
Power), so its figures are estimates too.

The constraints come as one file for each mode and corner. They hold
only standard SDC commands and source nothing, so any timing tool reads
them as they are. The port budgets count from the mean clock arrival
at the block's registers, which each file gives as numbers for its
corner. A virtual clock stands for each clock that has such ports,
``core_clk_ports`` for ``core_clk`` and, in the partition's files,
``phy_clk_ports`` for its PHY scan chains, with the same period. Its
early and late latency is the early and late arrival at the register
nearest the mean, derates included. The header of each file names the layout and commit that the
figures come from. Time the block with the clocks propagated, as the
files set them.

``make handoff`` checks every file. It times the ports of both levels
in both modes and at every corner twice on the same layout, once under
the plain file alone and once under the project's own constraints, and
compares the worst setup and hold slack of each port group.
``sdc_check.txt`` lists every row. The project's constraints time the
ports against a reference register inside the block, so an output earns
a credit for the clock path that its launching register shares with
that register. A virtual clock shares no path and earns none. The
check therefore compares the plain files with the project's timing
without that credit, within 2 ps, and fails a plain file that gives
more slack than the project's timing with it. The plain files are
pessimistic on outputs by that credit, up to 47.3 ps at the block in
the release run of 1.0.1 at ``2598b25``.

The block's files are taken with the partition as its timing view, as
sign-off times the block, so the mean arrival of ``core_clk`` counts
only the top's own registers. No register of the top runs on
``phy_clkN``, so the block's PHY scan chains keep the ``phy_clkN`` pin
edge as their reference.

Placement and pins
------------------

Place the block in R0, with its south edge toward the four PHYs. The
block was laid out and analysed only in R0. A mirror about its vertical
axis (MY) keeps the pin edges, but puts partition 0 and the
``core_clk`` pin at the east end. Each partition's PHY port, PHY
clock, PHY reset and scan ports leave the block straight below that
partition, so PHY N must sit under partition N.

========== ==================== ================ ===============================================
partition  x (um)               pins, x (um)     ports on the south edge
========== ==================== ================ ===============================================
u_chan0    0 to 168.768         42.8 to 165.3    ``dfi0_*``, ``phy_clk0``, ``phy_rst_n0``,
                                                 ``scan_in`` and ``scan_out`` 4 to 11
u_chan1    179.136 to 347.904   222.0 to 344.5   ``dfi1_*``, ``phy_clk1``, ``phy_rst_n1``, chains
                                                 12 to 19
u_chan2    358.272 to 527.040   401.1 to 523.6   ``dfi2_*``, ``phy_clk2``, ``phy_rst_n2``, chains
                                                 20 to 27
u_chan3    537.408 to 706.176   580.2 to 702.7   ``dfi3_*``, ``phy_clk3``, ``phy_rst_n3``, chains
                                                 28 to 35
========== ==================== ================ ===============================================

Every partition stands 5.184 um above the south edge and is 168.768 um
square. The north band, from 173.952 um to the north edge, holds the
lane logic and the reorder SRAMs.

=========================================== ======= ====== ======================================
port group                                  edge    layer  position (um)
=========================================== ======= ====== ======================================
``core_clk``                                west    M4     y 2.604, at the southwest corner
``core_rst_n``, ``scan_en``, ``test_mode``  west    M4     y 4.4 to 4.7, in the south strip
``scan_in``, ``scan_out`` 0 to 3            west    M4     y 184.0 to 188.9, in the north band
``req0_*``, ``res0_*``                      north   M5     x 146.8 to 246.6
``req1_*``, ``res1_*``                      north   M5     x 460.1 to 565.5
``phy_clkN``                                south   M5     x 84.4 + 179.136 N, mid-partition
``dfiN_*``, ``phy_rst_nN``, scan ports      south   M5     under partition N
=========================================== ======= ====== ======================================

The positions are those of the layout view written from the layout of
commit ``40736c4``. Every signal pin is 0.024 um wide and 0.084 um
deep.

Clocks
------

========= ========= ==================================== =================================
clock     period    source                               latency inside the block
========= ========= ==================================== =================================
core_clk  900 ps    the chip's core clock tree, entering  limit 650 ps from the block pin
                    at the southwest corner
phy_clkN  1,876 ps  PHY N's own clock, asynchronous to    limit 380 ps from the partition
                    every other clock                     pin
========= ========= ==================================== =================================

Setup uncertainty is 27 ps on ``core_clk`` and 56 ps on the PHY
clocks, and hold uncertainty 8 ps on each. The five clocks of a block
are asynchronous to each other, and every crossing between them lies
inside a partition.

``core_clk`` runs inside the block along the south strip to the middle
channel, north to a root at the band's center, and out to the four
partitions and the band. The chip's tree must treat the block's pin as
a leaf with the latency below behind it.

======= ============================ ======================== ================================
corner  mean arrival at the top's    latest arrival, through  latest arrival, timed flat with
        registers                    the partitions           the 5% derates
======= ============================ ======================== ================================
SS      559.2 ps                     584.9 to 588.4 ps        619.4 ps
TT      445.4 ps                     463.7 to 465.6 ps        not timed
FF      385.8 ps                     397.1 to 403.2 ps        424.2 ps
======= ============================ ======================== ================================

The mean arrival is the top's sign-off run at commit ``5c4c769``.
The arrivals through the partitions come from ``make clock-checks``
(353.7 to 357.2 ps at the top and 231.2 ps in the partition at SS),
and the flat figures from ``make flat-timing``, both on the layouts of
``5c4c769``. Timed flat at SS, the arrivals spread from 534.3 to
589.9 ps without derates, and the skew across the block is 37.3 ps
with them, against 120 ps.

The lane ports are timed from the mean arrival at the top's registers,
because those registers launch and capture every lane signal. Deliver
``core_clk`` to the block's pin so that this mean arrival lines up with
the clock at the chip's own lane registers. If you balance to the
block's pin instead, the block's outputs leave about 560 ps late at SS
and lose that much of their budget, and its inputs may change up to
560 ps before its registers capture them, which puts hold at risk.

``phy_clkN`` passes one buffer in the south strip, 18.9 ps at SS, and
reaches the partition's PHY-domain registers 110.0 ps after the partition
pin (``make clock-checks`` on the layouts of ``5c4c769``), 128.9 ps after
the block pin. The PHY ports are timed from the ``phy_clkN`` pin edge,
so this latency is the block's own and you need not balance it.

Port budgets
------------

The budgets below are the time that the chip outside the block takes
on each path. An input budget is how late after the reference edge the
input may arrive at the block's pin. An output budget is how much of
the cycle the chip needs after the block's pin, up to and including its
capture register's setup. Every minimum delay is 0 ps, so the chip's
paths may be as short as a wire.

========================================== ======= ========== ========= ==============================
ports                                      dir     functional shift     reference edge
========================================== ======= ========== ========= ==============================
``reqL_valid``, ``reqL_data``              in      405 ps     405 ps    mean ``core_clk`` arrival at
                                                                        the top's registers
``reqL_ready``                             out     450 ps     450 ps    as above
``resL_*`` other than ``resL_ready``       out     450 ps     450 ps    as above
``resL_ready``                             in      405 ps     405 ps    as above
``dfiN_rddata_valid``, ``dfiN_rddata``     in      750 ps     750 ps    ``phy_clkN`` pin edge
other ``dfiN_*``                           out     660 ps     660 ps    ``phy_clkN`` pin edge
``scan_in``, ``scan_out``                  in, out 100 ps     4,000 ps  mean arrival of the chain's
                                                                        clock
``scan_en``                                in      held at 0  4,000 ps  mean ``core_clk`` arrival at
                                                                        the top's registers
========================================== ======= ========== ========= ==============================

In the functional mode ``scan_en`` and ``test_mode`` are held at 0. In
the shift mode ``test_mode`` and the SE pin of every scan flip-flop are
held at 1, and every clock gate's test pin is held at 0 in the timer,
because a case value of 1 there disables the gate's arc for the rising
clock and would leave every register behind the gate untimed. Your
shift constraints must do the same. The shift mode runs every clock at
10 ns. The raw reset pins have a 900 ps bound to the block's
synchronizers in the functional mode and no hold check, because they
change at any time. The shift mode holds them high.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF in the block's constraints. A stronger load or a weaker driver on
your side takes time out of the budgets above.

Timed flat at SS on the layouts of release 1.2 (``5ab5129``), the PHY
inputs meet their 750 ps budget with 368.9 ps to spare and the PHY
outputs their 660 ps with 725.3 ps. At FF the PHY inputs meet hold by
18.0 ps.

Resets
------

Each reset is active low and may be asserted at any time, with no
relation to any clock. The block takes it into each domain through a
synchronizer, so that its assertion and release reach the registers on
an edge of their own clock. The Interface of the lookup controller,
section Resets, states the rules in full.

============== ========== ================================================================
reset          minimum    what it clears
============== ========== ================================================================
``core_rst_n`` 100 ns     The whole block, both sides of every channel's crossings and every
                          PHY sequencer. The registers return to their reset values. Every
                          outstanding packet is lost without a result.
``phy_rst_nN`` 100 ns     Channel N's PHY sequencer and both sides of its two crossings. Reads
                          in flight retire with status channel reset, and updates in flight
                          are written again to all 16 banks. The lanes and the other
                          channels keep running.
============== ========== ================================================================

Hold each reset low for at least 100 ns with every clock running. That
covers two synchronizers, the 24 ``phy_clk`` cycles in which read data
from before the reset can still return, and one row cycle.

No port accepts a transfer while the logic behind it is in reset. During
a core reset ``req0_ready`` and ``req1_ready`` are low, no result is
valid and no DRAM command is sent. During either reset that covers
channel N, ``dfiN_`` sends no command and its read data is discarded.
The first flit that you offer after ``core_rst_n`` rises may wait some
cycles for ``ready``.

The DRAM is not reset, so an entry whose update was being written when
a core reset came can differ between its 16 banks. Reload the whole
table after every core reset. A PHY reset alone loses no entry.

Test
----

Scan is full, and no chain mixes clock domains. The block has 36
chains at its ports. Chains 0 to 3 are the top's own. Chains
``4 + 8N`` to ``11 + 8N`` are chains 0 to 7 of partition N, six on
``core_clk`` followed by two on ``phy_clkN``.

================================ ============ ======== ==========
chains                           clock        length   inverts
================================ ============ ======== ==========
0, 2                             core_clk     3,527    yes
1, 3                             core_clk     3,528    no
4 + 8N                           core_clk     4,497    yes
5 + 8N to 9 + 8N                 core_clk     4,498    no
10 + 8N, 11 + 8N                 phy_clkN     1,570    no
================================ ============ ======== ==========

The lengths come from the scan chain reports of the placed layouts of
commit ``5c4c769``. The kit's scan flip-flop has only an inverted
output, so every flip-flop inverts and a chain of odd length returns
its input inverted. A full shift takes 4,498 cycles of 10 ns.

Drive the test as follows.

1. With every reset pin low, raise ``test_mode`` and keep it high for
   the whole test.
2. Raise every reset pin and ``scan_en``, then run every clock at 10 ns
   for as many cycles as the longest chain has flip-flops. Keep every
   reset pin high while ``scan_en`` is high.
3. Lower ``scan_en`` at least one period before a capture edge, and give
   the capture edges. In these cycles you may drive the reset pins like
   any other input, in step with the 10 ns clock.
4. Raise ``scan_en`` again, with every reset pin high, and shift the
   response out while the next pattern shifts in.
5. To leave the test, lower every reset pin, then ``test_mode``, and
   give each reset its minimum length with every clock running.

The shift mode's constraints hold the reset pins high, so a reset pin
that moves while ``scan_en`` is high is outside the timed conditions.
The capture cycles are not a timed mode. The longest path from a reset
pin through both levels took 1.24 ns at SS on the layouts of
``40736c4``, well inside the 10 ns cycle.

Power
-----

The block has one supply, VDD, and its ground, VSS. The partition's
grid runs from M1 to M6, and the top's adds M7 to M9.

========== ============================================================================
layers     grid
========== ============================================================================
M1, M2     rails along the rows, at both levels
M5, M6     straps at a 5.4 um pitch in each partition and in the band and strip, with
           the partition's M6 straps as its supply pins and the top's M5 straps tripled
           over the two reorder groups
M5         straps at a 2.16 um pitch over every SRAM's M4 pins
M7         straps at a 10.8 um pitch joining the partitions' M6 pins and the band's grid,
           and at a 2.88 um pitch over each reorder SRAM
M8, M9     the top's mesh, 1.6 um straps at a 5.2 um pitch, packed so that straps of each
           net lie under every bump; the M9 straps are the block's supply pins
========== ============================================================================

The chip's bumps feed the M9 straps directly, and the layout view offers
every M9 strap as a pin of VDD or VSS (from commit ``333f5dc``). The top's drop analysis
takes 16 um bumps at a 50 um pitch for each rail, centred on the
block, in five rows of 14 for each rail, with the VSS columns halfway
between the VDD columns. Place the chip's bumps over the block in that
pattern, or run the drop analysis again with your own.

The static drop limit is 3% for each rail, shared as 2% at the top and
1% inside each partition, because the drops of the two levels add. For
the analysis each 128x64 SRAM draws 3 mW and the 64x256 SRAM draws 6 mW.

======= ========== ========== ========== ============================================
rail    top        partition  summed     runs
======= ========== ========== ========== ============================================
VDD     1.37%      0.40%      1.77%      both at ``5c4c769``
VSS     1.51%      0.37%      1.88%      both at ``5c4c769``
======= ========== ========== ========== ============================================

The sign-off runs take the drop as a share of 0.699 V. As a share of
the 0.63 V supply at SS, the summed drops are 1.97% on VDD and 2.08% on
VSS (``make check-ir``). The top's worst VSS point is at a reorder
SRAM's supply pins and its worst VDD point at a partition's pins.

Keep-outs and fill
------------------

The block's layout view obstructs M1 to M9 over its whole outline, so
the chip may route over it on no layer. Its M8 and M9 carry only its
own mesh. Reach the signal pins from outside the outline, on M4 at the
west edge and on M5 at the north and south edges.

The block's rows and rails reach its outline, because its core is its
die. Keep your own cells, rails and straps clear of the outline, and
leave your router room to reach the pins along the three pin edges.

The project defines no halo around the block. The halos of its SRAMs,
2 um at the top and 1 um in the partitions, lie inside it.

Every empty site in the block's rows holds a filler or decap cell
(``DECAPx1`` to ``DECAPx10``). The flow inserts no metal fill, and both
levels passed the kit's design rule checks without it in the sign-off
runs at ``5c4c769``.

Open items
----------

* The block is not signed off. In release 1.2 its mutant check catches
  25 of 30 against 26, and the five survivors change nothing that a
  test at the ports can see. Its sign-off goal on the throughput misses
  as below.
* The throughput misses 1,875 results per 1,000 cycles when the PHY
  returns reads late. The bench's workload run gives 1,849 with every
  read returned 24 ``phy_clkN`` cycles after its command and 1,852 with
  latencies drawn from 4 to 24. Four seeds of 60,000 cycles on the RTL
  of ``9bd5d7c`` gave 1,857 to 1,866 at latency 24 and 1,881 to 1,888 at
  latency 4. The 128 reorder slots of each lane are the limit.
* Both levels are over their first planned sizes. The partition
  synthesizes to 70,159 cells against 67,000 and routes to 81,531, and
  the top routes to 63,866 cells (release run of 1.2), with
  ``WINDOW_DEPTH`` kept at 48 for throughput.
* The bump positions of the drop analysis are not part of the hand-off.
* The pin check traces the supply nets on the two highest supply
  layers only (M8 and M9 of the block, M5 and M6 of the partition).
  The block's supply pins on M1, M2 and M6 are matched by place alone.
