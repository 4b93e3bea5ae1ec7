Reset pins in the shift mode
============================

Timed flat in the shift mode at SS, the block missed setup at 13,538 endpoints by up to 356.3 ps
(layouts of ``40736c4``). With ``test_mode`` high the reset synchronizers pass the pins straight
to the logic, and the functional mode's 900 ps bound on the raw resets then ran through both
levels, from ``core_rst_n`` to the return crossing of the farthest partition::

   16.52   16.52 ^ core_rst_n (in)
   ...
   45.34  473.05 ^ u_chan3/input295/Y (BUFx2_ASAP7_75t_L)
  116.53  728.59 v u_chan3/hold13167/Y (HB4xp67_ASAP7_75t_R)
  109.28 1087.55 v u_chan3/hold13487/Y (HB4xp67_ASAP7_75t_R)
  113.14 1200.70 v u_chan3/hold13488/Y (HB4xp67_ASAP7_75t_R)
    0.04 1238.08 v u_chan3/u_ret_crossing.storage[0][259]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  900.00  900.00   max_delay
 -356.32   slack (VIOLATED)

Each level met the bound from its own pins, so no single level could see the miss. A shift-mode
bound of 10 ns was tried at ``54df83f`` and taken back at ``dc73ca0``, because the specification
limits every ``set_max_delay`` to 0.9 ns.

Cause and fix
-------------

In scan the tester drives the resets in step with the shift clocks, and the scan protocol, now
written in the specification (section Resets and test) and the integration notes, keeps every
reset pin high while ``scan_en`` is high. The shift mode's constraints at both levels therefore
hold the reset pins at 1 by case analysis, like ``scan_en`` and ``test_mode``, and the 900 ps
bound with its hold exception applies only in the functional mode and the layout flow, where the
pins change at any time. The capture cycles, in which the tester may move the reset pins, are not
a timed mode. They run at 10 ns against the 1.24 ns of the path above.

The sign-off configurations lose their shift-mode ``[[crossing]]`` entry for the reset pins,
which now matches nothing (the partition's crossings check failed on it once:
``other/core_rst_n: matches no crossing that an earlier entry has not taken``).

The delay cells on the path
---------------------------

Timed on the routed partition with the layout flow's constraints at FF, the three HB4xp67 cells
serve the PHY port's hold check, not the resets. ``hold13487`` and ``hold13488`` sit between the
AO32 that selects the return crossing's storage input and its D pin, where the reset joins the
``dfi_rddata`` path. Without them ``dfi_rddata[258]`` misses hold: with them the worst hold slack
through them is +35.1 ps at FF, and each gives about 35 ps. That check is the specification's: the
PHY inputs have a minimum delay of 0 ps from the ``phy_clk`` pin edge, and the partition's
``phy_clk`` tree reaches the storage flops about 80 ps later at FF. ``hold13167``, on the
``dfi_rddata_valid`` path into the write pointer, is left over from the hold repair's earlier
passes: the worst hold slack through it is +86.3 ps at the clock tree stage and +93.4 ps on the
routed layout at FF, 248.1 ps at SS. Neither check nor constraint is wrong, so the cells stay. With
the reset pins held in the shift mode they no longer lie on a timed reset path.

Results
-------

Both levels rebuilt at ``6ace493`` came out cell for cell as at ``40736c4`` (partition 109,013
cells, +15.2 ps SS setup, +10.5 ps FF hold).

======================== ============================== =======================
flat timing (make         layouts of 40736c4, its SDCs   layouts of 6ace493
flat-timing)
======================== ============================== =======================
shift SS setup            -356.3 ps, 13,538 endpoints     +227.1 ps
shift SS hold             +25.8 ps                         +25.8 ps
shift FF hold             +10.5 ps                         +10.5 ps
func SS setup             +19.6 ps                         +19.6 ps
func FF hold              +10.5 ps                         +10.5 ps
======================== ============================== =======================

The worst shift-mode setup path is now a crossing bound inside a partition (``u_ret_crossing``
storage to ``u_return.word_syndrome``, 900 ps ``set_max_delay``), which both modes share.
