Cells and power of the release layouts by unit, kind and buffered net
======================================================================

``make account``, with ``ACCOUNT_BUILD`` naming the clean build of release 1.0 (commit
``eeb0097``), measured the layouts of that release. It ran two sessions a level, at 4 threads, in
11.4 minutes and at most 2.5 GB. The first reads the routed DEF and the synthesized netlist, sorts
every cell by unit and kind and measures the routed wires. The second reads the same DEF with the
typical Liberty views of the three thresholds, the sign-off's TT parasitics and the activity of
the sign-off's workload run, and gives every cell its power. Its totals equal the sign-off's
38.95 mW and 289.41 mW to the microwatt, its four power groups equal the sign-off's, and the
measured wire of every layer equals the sign-off's figure.

The sessions read the SRAMs' and the partition's typical views through run-time copies whose
clock-to-output arcs are combinational. With the kit's own views, the timer left the workload's
activity off the outputs of those macros and off every pin behind them (22,081 pins of the top),
and the top came out 2.0 mW under the sign-off. The files of the sign-off's power step show that it
reads copies altered the same way.

Sorting the cells
-----------------

A cell counts as added when the synthesized netlist lacks its name. All of those carry the
router's ``SOURCE TIMING`` in the DEF, except the scan-out buffers that the scan stitching makes.
The kinds are told apart as follows.

==================================  ======================================================================
kind                                recognized by
==================================  ======================================================================
scan flops                          a synthesized DFFHQN that stands as SDFH, and ``scan_out_buffer_*``
resized logic                       a synthesized name on another master or threshold
clock gates                         ICG masters, all from the RTL
clock tree buffers                  added cells on nets of use CLOCK and the top's ``core_clk`` trunk
hold buffers                        added ``hold*`` cells and HB masters
repair buffers                      other added cells (``rebuffer``, ``load_slew``, ``input``, ``output``,
                                    ``wire``, ``remap``, ``max_length``, ``max_cap``)
tie, tap, fill                      TIEHI and TIELO, TAPCELL, FILLER and DECAP masters
==================================  ======================================================================

The units are those of the unit pictures, with their name patterns, and the same rule for the
cells in between. An unnamed cell takes the majority unit of the registers it feeds, then of the
registers that feed it, the ECC cones are taken apart in the partition, and the clock tree, the
hold buffers and cells that reach no register form one unit of buffers. The totals and the buffer
unit agree exactly with the pictures' legends. The partition's units differ from them by at most
79 cells. At the top, 669 to 730 cells shared by the steering queues and the request ports change
sides, because their votes tie and the two scripts break ties in a different order.

=============================================  ==========  ========  ======  =========  ========  =======
kind                                           rlc_chan    um2       added   rlc_top    um2       added
=============================================  ==========  ========  ======  =========  ========  =======
logic as synthesized                           50,263      5,397     0       22,591     2,515     0
logic resized or moved to another threshold    6,161       621       0       7,211      795       0
scan flops and scan-out buffers                30,135      11,003    8       14,113     5,146     3
clock gates                                    63          17        0       10         3         0
clock tree buffers                             1,486       311       1,486   427        106       427
repair buffers, inverters and remapped gates   9,031       754       9,031   24,926     2,007     24,926
hold buffers                                   10,464      713       10,464  3,068      240       3,068
tie cells                                      76          3         76      728        32        728
standard cells without tap and fill            107,679     18,818    21,065  73,074     10,843    29,152
tap cells                                      3,012       88        3,012   5,685      166       5,685
fill and decap cells                           88,402      6,824     88,402  184,299    36,987    184,299
SRAMs                                          2           1,837             10         2,809
partitions                                                                   4          113,931
=============================================  ==========  ========  ======  =========  ========  =======

The layout flow also removed 398 synthesized cells of the partition and 512 of the top, mostly
synthesis's own buffers and inverters. That is why the top's net gain is 28,640 cells
(44,434 synthesized, 73,074 placed) for 29,152 added.

Power on the workload
---------------------

Each level's figure is the Liberty power of its cells and SRAMs on the workload at TT, plus a
fixed power for each SRAM from the sign-off limits (``macro_mw``, 3.0 mW a reorder or intake
SRAM and 6.0 mW a shadow SRAM), plus, at the top, the partition's own total for each of its four
copies. The partition's total comes from the run of ``u_chan0`` in the top's workload.

===================  ===========  ===========  =============================================
group (mW)           rlc_chan     rlc_top      what it holds
===================  ===========  ===========  =============================================
clock network        6.90         9.71         clock tree buffers and clock gates
registers            17.39        20.94        scan flops, nearly all of it internal power
combinational logic  5.41         15.01        logic, repair, hold and tie cells
SRAMs, Liberty       0.26         57.93        two SRAMs, ten reorder SRAMs
SRAMs, macro_mw      9.00         30.00        fixed figure of the sign-off limits
partitions                        155.82       4 times 38.95
total                38.95        289.41       equal to the sign-off figure
===================  ===========  ===========  =============================================

The partition's two SRAMs see no clock edge in the workload, which reads and never updates (its
run counts 22,854 DRAM reads and no write). Their Liberty power is leakage alone, and 9.0 of the
partition's 38.95 mW is the limits' fixed figure for two idle SRAMs. At the top that figure comes
in 4 times through the partitions and 10 times for the reorder SRAMs, so 66 mW of the 289.4 mW
is set by the limits, not measured.

The top's own 133.6 mW is therefore 45.7 mW of standard cells, 57.9 mW of Liberty power in the
reorder SRAMs and 30.0 mW of their fixed figure. The reorder SRAMs' Liberty power is internal
power, 5.6 mW each, with their clock gates open in 94% of the cycles.
Of the 45.7 mW in cells, registers take 20.9, the clock network 9.7 and the rest 15.0. The cells
added since synthesis take 21.3 mW, 9.7 of it in the clock tree.

============================  ======  ========  =====  ============================  ======  ========  =====
rlc_chan unit                 cells   um2       mW     rlc_top unit                  cells   um2       mW
============================  ======  ========  =====  ============================  ======  ========  =====
return                        39,394  8,576     6.23   crossbars                     16,210  2,901     10.13
window                        20,395  3,174     4.32   reorder buffers               15,132  2,047     6.57
crossings                     16,889  3,171     6.20   steering queues               13,487  2,194     6.43
shadow                        9,662   1,467     3.28   request ports                 9,368   1,237     4.50
intake                        2,591   408       1.16   result stages                 9,307   1,388     5.34
ECC                           2,310   240       0.13   lane intakes                  3,191   491       2.15
bank selector                 2,167   416       0.78   registers and reset           353     49        0.20
PHY sequencer                 1,814   261       0.35
registers and resets          465     67        0.13
clock tree, hold and ports    11,992  1,039     7.12   clock tree, hold and ports    6,026   535       10.35
============================  ======  ========  =====  ============================  ======  ========  =====

The nets that the partitions drive at the top are counted at neither level, since the partition's
Liberty view has no power and its own run loads each port with 5 fF. Their extracted capacitance
is small, 2.5 to 3 fF a result bit, because the top's repair puts a buffer at each pin, and they
come to 0.16 mW.

Wide buses
----------

The toggle rates are transitions a ``core_clk`` cycle, from the workload's activity. The
partition's pins at the top carry the same rates as its ports in its own run, and the top's nets
at those pins are the nets that feed and leave them.

=====================================  =====  =====  ===========  =========
bus                                    bits   mean   highest bit  mean duty
=====================================  =====  =====  ===========  =========
``rq_data`` into the partitions        1,024  0.059  0.496        0.06
``rs0_data`` out of the partitions     1,024  0.088  0.098        0.25
``rs1_data`` out of the partitions     1,024  0.088  0.097        0.25
``req0_data``, ``req1_data`` lanes     128    0.41   0.49         0.45
``res0_data``, ``res1_data`` lanes     512    0.36   0.37         0.23
=====================================  =====  =====  ===========  =========

Only 31 bits of ``rq_data`` move in this workload of lookups, each about every other cycle, and
224 of its bits never change. Each result bus moves
0.09 transitions a bit a cycle, a quarter of the result lanes' rate, since each lane's results are
spread over four partitions.

Cells added to the top
----------------------

Each added cell is put with the nets below it in its chain of added cells, and named by the pins
that those nets reach and by the driver at the chain's head. The request buses are the ``rq_``
pins of the partitions (305 bits each, of which 256 are ``rq_data``), the result buses their
``rs0_`` and ``rs1_`` pins (285 bits each, 256 of data). High fan-out nets reach more than 32
pins. The wire is the routed length of the nets between the chain's head and its end pins, and
the longest of those nets is given with its length on each layer.

=================  =====  =======  ========  =====  =======  ===========  ===========================
nets               cells  of them  um2       mW     wire mm  longest um   layers of the longest (um)
                          hold
=================  =====  =======  ========  =====  =======  ===========  ===========================
result buses       6,098  106      484       1.75   277.7    143          M7 75, M5 42, M6 22, M3 3
request buses      2,815  0        220       1.36   168.8    183          M7 120, M6 61
request lanes      257    127      21        0.12   5.0      101          M6 76, M7 20, M2 3
result lanes       571    6        42        0.58   25.1     80           M5 41, M6 18, M4 14, M3 5
PHY ports          2,424  0        177       0.21   12.8     4            M5 2, M3 1
SRAM pins          1,217  188      69        0.55   25.0     156          M7 87, M6 57, M5 6, M3 3
clock tree         427    0        106       9.69   21.5     182          M6 114, M7 66
resets and scan    3,134  1,054    257       0.42   88.3     175          M7 174
high fan-out nets  2,685  29       272       2.57   112.3    172          M7 171
other              9,524  1,558    737       4.05   408.3    155          M4 52, M6 49, M5 27, M3 14
=================  =====  =======  ========  =====  =======  ===========  ===========================

The two kinds of partition bus take 8,913 cells, 31% of the added ones. Of them 5,522 are on
``rs0_data`` and ``rs1_data`` (2.7 a bit) and 2,359 on ``rq_data`` (2.3 a bit). The result trees
lie mostly on M4 and M6 (95 and 61 mm of their 278 mm), the request trees on M6 and M4 (53 and
51 of 169), and the longest single nets of both run mostly on M7. The PHY ports have only
the port buffers at the pins. The ``other`` group is logic inside the band, 5,691 of its cells in
the crossbars, and 1,558 hold buffers.

The partition adds 21,065 cells. 8,918 of them are hold buffers on the scan shift paths, 4,159
repair buffers sit on high fan-out nets, 1,486 form the clock tree, and its buses take 576
(result) and 623 (request, half of them hold buffers).

Not measured
------------

The account reads the sign-off's workload activity and parasitics and does not run them again.
Only the TT corner and the one workload were measured. The fixed SRAM figures are taken as the
limits give them, and whether the reorder SRAMs' 3.0 mW each repeats what their Liberty clock-pin
power already counts was not examined. The grouping by buffered net follows the first pin group
that a chain reaches in the order of the tables, so a chain that serves both a bus and other logic
counts once, with the bus. The unit of an unnamed cell follows the unit pictures' vote, not the
RTL hierarchy, which the flat netlists no longer hold.

The layouts of 57f4b75 and 2598b25
----------------------------------

``make account`` ran again on the clean build of the release run at ``57f4b75`` (record "Release
run at 57f4b75"), in 11.8 minutes, and on that of the release run at ``2598b25`` (record "Release
run at 2598b25"), in 7.2 minutes. Both totals again equal the sign-off's figures. The tables
move little. At ``2598b25`` the top gains fewer cells on the request buses, whose longest net
now runs on M6.

====================================  ==================  ==================  ==================
figure                                ``eeb0097``         ``57f4b75``         ``2598b25``
====================================  ==================  ==================  ==================
partition power, sign-off             38.95 mW            38.74 mW            38.71 mW
block power, sign-off                 289.41 mW           289.86 mW           288.25 mW
top's own power                       133.6 mW            134.9 mW            133.4 mW
of it, cells                          45.7 mW             47.0 mW             45.5 mW
of it, reorder SRAMs                  87.9 mW             87.9 mW             87.9 mW
top cells added since synthesis       29,152              30,069              28,464
of them, on the result buses          6,098               6,752               6,628
of them, on the request buses         2,815               3,027               2,827
partition cells added                 21,065              22,773              21,563
====================================  ==================  ==================  ==================

The layouts of 2857835
----------------------

``make account`` ran on the clean build of the release run of 1.1 at ``2857835`` (record
"Release 1.1: power and area recovery"), in about 17 minutes on a loaded machine, after the account
learned to read the names of synthesized clock gates and to split leakage by threshold. The
tables below are copied from its output. Its hold buffers count the HB cells as well as the
cells named ``hold``, so they come out above the cell report's 1,501 and 609.

============================================  ==============  ========  ======  =============  ========  =======
kind                                          rlc_chan cells  area um2  added   rlc_top cells  area um2  added
============================================  ==============  ========  ======  =============  ========  =======
logic as synthesized                          33,305          3,863     0       21,965         2,446     0
logic resized or moved to another threshold   5,313           548       0       7,651          876       0
scan flops and scan-out buffers               30,135          10,984    8       14,114         5,146     4
clock gates                                   304             80        0       10             3         0
clock tree buffers                            2,013           415       2,013   607            107       607
repair buffers, inverters and remapped gates  8,534           673       8,534   19,411         1,468     19,411
hold buffers                                  1,543           132       1,543   665            47        665
tie cells                                     76              3         76      728            32        728
tap cells                                     3,012           88        3,012   5,685          166       5,685
fill and decap cells                          83,299          8,945     83,299  182,455        37,706    182,455
standard cells without tap and fill           81,223          16,697    12,174  65,151         10,124    21,415
SRAMs                                         2               1,837     0       10             2,809     0
partitions                                    0               0         0       4              113,931   0
============================================  ==============  ========  ======  =============  ========  =======

========  =========  ======  =======  ==========
level     threshold  cells   leakage  % of power
========  =========  ======  =======  ==========
rlc_chan  SL         5,015   0.15     0.80
rlc_chan  L          4,732   0.01     0.03
rlc_chan  R          71,476  0.01     0.07
rlc_chan  SRAM       2       0.26     1.40
rlc_top   SL         4,802   0.06     0.06
rlc_top   L          6,213   0.01     0.01
rlc_top   R          54,136  0.01     0.01
rlc_top   SRAM       10      1.29     1.26
========  =========  ======  =======  ==========

The partition's 304 clock gates are the 79 of its RTL and the 225 that synthesis infers. Its
standard cells leak 0.17 mW at TT, 0.15 mW of it in SLVT cells, against 27.4 mW in all.

The layouts of 8070389
----------------------

``make account`` ran again on the clean build of the release of 1.1 at ``8070389`` (record
"Release 1.1: power and area recovery"). The partition's tables are those of ``2857835`` to the
last digit, since its netlist and parasitics are the same. At the top, the routed repair's aim of
50 ps changed these rows and left every other figure within its last digit:

============================================  =============  ========  =======
kind (rlc_top)                                cells          area um2  added
============================================  =============  ========  =======
logic as synthesized                          21,953         2,445     0
logic resized or moved to another threshold   7,663          878       0
repair buffers, inverters and remapped gates  19,413         1,469     19,413
standard cells without tap and fill           65,153         10,125    21,417
============================================  =============  ========  =======

The top's SLVT cells went from 4,802 to 4,818, and its partition buses still carry 1.52 added
cells a bit on ``rs0_data`` and ``rs1_data`` and 1.05 on ``rq_data`` (3,111 and 1,076 cells).
