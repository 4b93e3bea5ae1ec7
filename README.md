# urbino-rlc: RLDRAM3 lookup controller

urbino-rlc is the lookup controller of a line-card packet processor. It
takes one-flit lookups, table updates and configuration packets on two
64-bit request lanes, keeps a table of 2^20 entries of 256 bits in four
RLDRAM3 channels, with every entry replicated in all 16 banks of its
channel, and returns one result for every packet in lane order. It is
built in ASAP7 for a 1.11 GHz core clock and four 533 MHz PHY clocks,
as a top level `rlc_top` with four copies of the hardened channel
partition `rlc_chan`, and 18 SRAMs.

![Routed top level](runs/2026-12-24_rlc_top_route.png)

The picture shows the routed top level with its signal wires: the four
partitions in a row along the south edge (their own wires are inside
their abstracts), and the band of top logic with its two spread groups
of reorder SRAMs along the north edge.

## Status

Both levels are routed, filled and streamed to GDS from a clean build,
and both have had a whole sign-off run. The partition `rlc_chan` gives
SIGNOFF PASS. The block is not signed off: the top's run is not PASS,
and several of the project's own checks miss their targets (below).
The RTL is frozen at commit `83b2ac5`. The figures below come from the
layouts built at that commit (the partition's at `83c77b2`, whose
partition inputs are the same) and from the runs that each row names.

| level | sign-off run | verdict |
|---|---|---|
| `rlc_chan` | whole run, commit `7c21f56` (partition unchanged at the freeze) | SIGNOFF PASS, 27 checks |
| `rlc_top` | whole run at `300eef6` (the frozen RTL), with gatesim, mutants and drc also run alone | not finished: its own drc was still running at the end of the session; every check that ended passed except ir (VSS 2.03%, now listed), mutants (25 of 30, listed) and a stale pending row for clocks (the check passed, row removed); the drc run alone passed. Not run again with the corrected list |

The excerpts are in
[runs/2026-12-24_signoff_routed.rst](runs/2026-12-24_signoff_routed.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, core_clk | 0 ps | +22.8 ps partition, +13.5 ps top (own timing on the routed netlists); sign-off: met at both levels, +25.7 ps in the partition's run | `make check-timing`; sign-off runs |
| hold at FF | 0 ps | +10.1 ps partition, +13.2 ps top, both modes | `make check-timing` |
| core_clk insertion | 650 ps from the block pin | 763 to 786 ps at the top's registers at SS, with derates; the partition adds 311 to 357 ps from its pin | `make clock-checks` |
| PHY clock insertion | 380 ps from the partition pin | 167 ps at SS | `make clock-checks-chan` |
| skew | 60 ps in a partition, 120 ps across | 43.5 ps in the partition at SS, 21.8 ps at the top; 69.3 ps across the block, timed flat at SS | `make clock-checks`, `make flat-timing` |
| scheduled offsets | none over 120 ps | none applied: the three planned paths meet setup by 115.0, 398.5 and 116.8 ps | [doc/offsets.rst](doc/offsets.rst) |
| hold buffers | under 7% of cell area | 7.47% partition (over), 5.62% top | `make checks` |
| static IR drop | 3% for each rail, summed | VDD 2.11%, VSS 2.37% summed (partition 0.30% and 0.34%, top 1.81% and 2.03%); the top's VSS share is over its 2% | IR logs of both sign-off runs; `make check-ir` not run, since the top's run wrote no report yet |
| SLVT cells | at most 28% | 3.7% partition, 19.6% top | `make checks` |
| partition utilization | 62% at the floorplan | 60.6% | `make check-utilization` |
| router violations, unrouted nets | none | none at either level | `make ci` |
| throughput | 1,875 results per 1,000 cycles | 1,901 on the bench's workload run | sign-off bench at `83b2ac5` |
| shadow-hit latency | 12 cycles | 12 on the bench's seeds; 13 on one further seed (design review L3) | bench `shadow` |
| mutants | 26 of 30 | 26 partition, 25 top | sign-off mutant checks |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches or more at both levels | sign-off coverage checks |
| planned size | 67,000 cells a partition, 25,000 top | 87,928 and 44,636 synthesized | `runs/2026-12-24_window_depth.rst`, synthesis at `83b2ac5` |

Closed:

- The specification, the interface, the partition internals, the
  integration notes and the design review table, with the cases S1 to S6
  and the review of the layout changes (L1 to L3 are open, below).
- Two Murphi models of the ordering protocol (`make model`, outside CI).
- The RTL of both levels at full size, frozen at `83b2ac5`, with the
  reference model, the RLDRAM3 model and the SRAM models. All twelve
  bench runs pass at both levels, and coverage is over 90%.
- The flow of both levels from synthesis to GDS: scan chains stitched
  by location, the partition's clock tree, the top's own trunk, global
  and detailed routing with no violation, a routed repair stage, fill,
  GDS, and the partition's LEF and Liberty views written one corner a
  session.
- Equivalence of both final netlists with the RTL (`make eqcheck`), the
  scan shift through all 8 partition chains and 36 top chains
  (`make scan-sim`), and the four-state reset bench.
- The project's own checks of the targets that the sign-off command does
  not measure (`make checks`, `make clock-checks`, `make flat-timing`),
  each seen to fail on bad inputs.

Open, each in `signoff/pending` or the design review with its figure:

- core_clk insertion is about 130 ps over its limit (review L1). The
  trunk spends about 30 ps a stop on short wide wires, the way to the
  farthest partition pin is 866 um against the plan's 650, and the
  partition's own tree takes 311 to 357 ps against its 265 ps budget.
  With no room under the limit, no scheduled offset can be applied.
- The partition's hold buffers are 7.47% of its cell area, against
  under 7%. Most pad the scan inputs and SRAM inputs at FF to the
  10 ps hold margin.
- The top's VSS drop is 2.03% at a reorder SRAM, against its 2% share
  (`rlc_top:ir`); summed with the partition's it stays under 3%.
- The top's whole sign-off run did not finish within the session: its
  design-rule check works through about 355 windows at one a minute.
  Run alone with eight jobs, that check passed.
- A shadow hit can exceed 12 cycles when register reads of its own lane
  wait ahead of it at a busy `rq_` port (review L2, about 14 cycles by
  count) or when the other lane's update writes take the shadow port
  (review L3, 13 cycles on one bench seed).
- The top's mutant draw catches 25 of 30, against 26.
- Size: both levels are over their planned cells, and `WINDOW_DEPTH`
  stays at 48 (`runs/2026-12-24_window_depth.rst`).
- Throughput holds on the bench's seed but is marginal: the mean of
  eight long runs is 1,874 to 1,876.

## Building

You need the installed ASAP7 kit, OpenROAD-flow-scripts, Verilator, the
sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) names. Every
step writes under `build/`, and each stage runs again only when the
content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks of both levels, the flow of both levels through detailed routing, fill and GDS, the routed-results check against `signoff/pending`, the early constraint checks, the placed-design checks, the cell checks, equivalence, the scan shift, the bump sources and the four-state reset bench |
| `make final` | both levels to GDS (`make place`, `make cts` and `make route` stop earlier) |
| `make signoff` | a full build, the sign-off command on both levels, and every project check |
| `make checks`, `make clock-checks`, `make flat-timing` | the project's own checks of the targets |
| `make eqcheck`, `make scan-sim`, `make fourstate` | equivalence, scan shift and the four-state reset bench |
| `make pictures` | layout pictures of both levels |
| `make model` | the Murphi models of the ordering protocol |
| `signoff run signoff/rlc_top.toml` | the sign-off run of a level; only SIGNOFF PASS is signed off |

## Documents

- [doc/specification.rst](doc/specification.rst): structure, sizes, floorplan, clocks, power and targets
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, ordering and resets
- [doc/partition.rst](doc/partition.rst): the partition's units and internal words
- [doc/protocol.rst](doc/protocol.rst): the protocol models and what they found
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [doc/integration.rst](doc/integration.rst): what the chip must provide
- [doc/offsets.rst](doc/offsets.rst): the scheduled clock offsets (generated)
- [runs/](runs): the run table and a record of each run that decided something
