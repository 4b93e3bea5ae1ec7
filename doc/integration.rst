Integration notes
=================

The lookup controller is delivered as one hardened block, ``rlc_top``,
with GDS, a LEF abstract, Liberty timing views at the slow, typical and
fast corners, the routed netlist, SPEF and one SDC for each mode. The
chip carries two copies, one for each lookup pipeline. This page tells
you what the chip around the block must provide.

Placement and pins
------------------

The block is 706.752 x 246.528 um. The request and result lanes are on
the north edge, lane 0 in the west half and lane 1 in the east half.
Each channel's ``dfiN_`` port and its ``phy_clkN`` pin are on the south
edge under partition N, so place the block with its south edge toward
the PHYs. ``core_clk`` enters on the west edge at the southwest corner,
from the chip clock spine. The block routes signals up to M7. M8 and M9
carry its power mesh, and the chip's bumps feed it at a 50 um pitch for
each rail.

Clocks and budgets
------------------

=============== ========= ==========================================================
clock           period    what the chip provides
=============== ========= ==========================================================
core_clk        900 ps    the spine's clock at the block pin; insertion inside the
                          block is at most 650 ps
phy_clk0..3     1,876 ps  each PHY's own clock, asynchronous to all others
=============== ========= ==========================================================

The request lanes' inputs may arrive up to 405 ps after the mean
``core_clk`` arrival at the block's registers, and the result lanes'
outputs must be captured 450 ps before the next edge. The PHY ports are
timed from each ``phy_clkN`` pin edge: inputs arrive up to 750 ps after
it, and outputs are required 660 ps before the next edge. Every port
is driven by a BUFx4 and loaded with 5 fF in the block's SDC.

Resets
------

Hold each reset low for at least 100 ns with every clock running.
After a core reset you must reload every table entry, because an update
that was being written when the reset came can leave the 16 banks of
its channel different. A PHY reset alone loses nothing: reads in flight
return with status channel reset, and updates in flight are written
again.

Test
----

Scan is full. Hold ``scan_en`` and ``test_mode`` low in the functional
mode. In the shift mode every clock runs at 10 ns, with 36 chains:
chains 0 to 3 are the top's own, on ``core_clk``, and chains
``4 + 8N`` to ``11 + 8N`` belong to partition N, six on ``core_clk``
followed by two on ``phy_clkN``. The chains invert, because the kit's
scan flip-flop has only an inverted output.

Drive the test as follows. Lower every reset pin and raise ``test_mode``
for the whole test. Raise the reset pins and ``scan_en`` and shift at
10 ns, keeping every reset pin high while ``scan_en`` is high. Lower
``scan_en`` at least one period before the capture edges, during which
you may drive the reset pins like any other input, in step with the
clock. To leave the test, lower the reset pins, then ``test_mode``, and
give each reset its minimum length with the clocks running. The shift
mode's constraints hold the reset pins high, so a reset pin that moves
while ``scan_en`` is high is outside the timed conditions.
