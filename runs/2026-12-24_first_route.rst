First routes of both levels
===========================

These runs took both levels from placement through the clock tree, global and detailed
routing, the routed repair, fill and GDS for the first time, on four threads. The RTL is that of
commit d356864. Each run is named in ``runs.csv`` by its level and number. Timing figures come
from the flow's own stage report at SS and FF with the 5% derates, after extraction for timing,
unless a line says otherwise. They are not sign-off figures.

Partition
---------

The partition routed clean on its first try, in 2 min 28 s from placement to GDS. Its first
stage report read -20.3 ps of hold at FF on the shadow SRAM's write data, 2,081 ps in all, while
the routed repair's own timing read +3.8 ps on the same database. The report had extracted
without ``-for_timing``, which leaves the timer with no wires::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them
    this extraction; -for_timing brings it at once.
    u_shadow.u_ram.u_macro/wd_in[15] (fakeram7_64x256)  158.52  138.19  -20.33 (VIOLATED)

With ``-for_timing`` the same path has +36.8 ps. The stage report and the partition's timing
views were changed to extract for timing. The views written before that carried no wire delay,
and the top's runs 8 to 12 were balanced against them.

The first sign-off run on the routed partition then showed one timing miss of its own: in the
shift mode, ``core_rst_n`` reached ``u_ret_crossing.storage`` 52 ps after its 900 ps bound,
because ``test_mode`` passes the reset pins to the logic there and the flow's constraints held
``test_mode`` at 0. The flow now leaves ``test_mode`` free as well as ``scan_en``.

Top
---

The top failed global routing at the plan's 60.48 um band. The overflow lay almost wholly on the
horizontal layers under the two reorder SRAM groups, not at the band's center::

    M2   1283854  574748  44.77%   6 / 0 / 21921
    M4   1280334  705434  55.10%   5 / 0 / 19799
    M6    813042  510922  62.84%   5 / 0 / 35962
    [WARNING GRT-1285] 3639 nets must cross the edge of the area from (179.6, 0.0) to
    (526.1, 234.4) um, but at these settings the router counts 3193 tracks across it

Each group held its five SRAMs 10 um apart, and every result bus for the lane converges on it.
The band grew to 72.576 um (run 3), then each group was spread into two back-to-back pairs and a
single SRAM 50 um apart (run 8). Detailed routing then left 560 to 620 violations, all at the
pins of two SRAMs ("pins or wires hemmed in by obstructions or supply wires"). A core M5 strap
stood 0.26 um in front of one pin side, and the two SRAMs' M5 track phase differed from that of
the eight that routed clean. The core straps now stop 2 um short of every reorder SRAM, and all
ten SRAMs stand at the phase of two clean ones (run 16).

The stock clock tree reached 709 ps. The top now lays its own trunk: four BUFx16f stops in the
south strip, one wire up the middle channel, a stop at the band's edge and the root at the
band's center, with double width and spacing on M6 and M7, and only the root net goes to the
tree builder. Listing the reorder SRAMs' gated nets as well left the SRAMs up to 154 ps late
against the registers that feed them, and 5,797 hold buffers after the tree (run 9). Left off
the list, with each clock gate moved to its SRAM's pins and a BUFx6f after it, the tree balances
the SRAM pins against those registers (run 12: 1,889 hold buffers after the tree).

Placed freely, the register stage between partition 0 and lane 1 sat at lane 1 and missed setup
by 137 ps on the partition side. The four far result stages are now held in regions near the
middle of the band, and no result-stage path fails (run 16).

Figures
-------

=========================== ========== ========== ========= ========= ========== ========= ========
run                         setup SS   hold FF    GRT       router    cells      area      SLVT
                            (ps)       (ps)       overflow  faults               (um2)
=========================== ========== ========== ========= ========= ========== ========= ========
rlc_chan route 1            +22.6 *    +3.8 *     0         0         115,143    19,628    3.1%
rlc_chan route 3            +33.4      +10.0      0         0         117,240    19,779    3.0%
rlc_top route 1 (60.48 um)  not run    not run    79,270    not run
rlc_top route 3 (72.58 um)  not run    not run    20,226    745
rlc_top route 8 (spread)    not run    not run    11,929    not run
rlc_top route 12            -147.8     -2.9       11,929    561       82,115     11,426    18.3%
rlc_top route 16            -104.3     +10.2      low       0         82,032     11,383    13.0%
=========================== ========== ========== ========= ========= ========== ========= ========

(*) read by the routed repair on its own extraction, since the stage report of that run had no
wires. Run 16's overflow was not recorded as a figure; its tightest area read 112%.

What remains at the top is setup on the lane ports: ``res1_ready`` to the reorder buffer's output
register, 252 endpoints at up to -103 ps through 12 levels, and ``req1_data`` to the lane's input
registers at -46 ps. Both are RTL depth behind ports that have 405 ps of input delay. The hold
buffers inserted at the top in run 16 (2,170 after the tree, 6,758 at global route) were not
yet measured against the 7% limit; the partition's views counted the partition's derates twice
in that run.

Not run in these records: sign-off, flat timing, the clock measurements and IR drop, which have
records of their own.
