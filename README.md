# urbino-rlc: RLDRAM3 lookup controller

urbino-rlc is the lookup controller of a line-card packet processor. It
takes one-flit lookups, table updates and configuration packets on two
64-bit request lanes, keeps a table of 2^20 entries of 256 bits in four
RLDRAM3 channels, with every entry replicated in all 16 banks of its
channel, and returns one result for every packet in lane order. It is
built in ASAP7 for a 1.11 GHz core clock and four 533 MHz PHY clocks,
as a top level `rlc_top` with four copies of the hardened channel
partition `rlc_chan`, and 18 SRAMs.

![Routed top level](runs/2026-12-24_rlc_top_route_19.png)

The picture shows the routed top level of commit `40736c4` with its
signal wires: the four partitions in a row along the south edge (their
own wires are inside their abstracts), and the band of top logic with
its two spread groups of reorder SRAMs along the north edge.

## Status

Both levels are routed, filled and streamed to GDS from a clean build.
The block is not signed off. The RTL is frozen at commit `83b2ac5`. The
layouts changed at `40736c4` (SLVT clock trees, delay cells for hold
repair and M7 straps over the reorder SRAMs). The figures below come
from the layouts of `40736c4`, which `dc73ca0` rebuilds with the same
netlists, unless a row names another commit.

| level | sign-off run | verdict |
|---|---|---|
| `rlc_chan` | whole run at `08be0e3` (layout of `40736c4`); earlier whole run at `7c21f56` on the layout before | SIGNOFF FAIL at `08be0e3`: 26 of 27 checks pass, sdc fails on a 10 ns shift-mode reset bound (limit 0.9 ns), which `dc73ca0` takes back; not run again. SIGNOFF PASS at `7c21f56` |
| `rlc_top` | whole run at `dc73ca0`; earlier whole run at `0302698` (the freeze, layout before) | SIGNOFF FAIL at `dc73ca0`: 26 checks pass (slack, corners, electrical, drc, lvs among them); ir fails only on its stale pending row, since the drop now passes (row removed); open: mutants, levels. SIGNOFF OPEN at `0302698` (mutants, ir, levels) |

The excerpts are in
[runs/2026-12-24_signoff_top_freeze.rst](runs/2026-12-24_signoff_top_freeze.rst),
[runs/2026-12-24_signoff_routed.rst](runs/2026-12-24_signoff_routed.rst)
and [runs/2026-12-24_signoff_slvt.rst](runs/2026-12-24_signoff_slvt.rst). The layout changes are in
[runs/2026-12-24_clock_hold_ir.rst](runs/2026-12-24_clock_hold_ir.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, core_clk | 0 ps | +15.2 ps partition, +33.7 ps top (flow's final report, extracted); +19.6 ps timed flat | flow report; `make flat-timing` |
| hold at FF | 0 ps | +10.5 ps partition, +13.3 ps top; +10.5 ps timed flat, both modes | flow report; `make flat-timing` |
| core_clk insertion | 650 ps from the block pin | 575 to 587 ps at SS through the partitions (top 309 to 321 ps, partition 235 to 266 ps); 618 ps timed flat with derates | `make clock-checks`, `make flat-timing` |
| PHY clock insertion | 380 ps from the partition pin | 110 ps at SS | `make clock-checks` |
| skew | 60 ps in a partition, 120 ps across | 29.7 ps in the partition and 17.5 ps at the top at SS; 49.0 ps across the block, timed flat with derates | `make clock-checks`, `make flat-timing` |
| scheduled offsets | none over 120 ps | none applied: the three planned paths meet setup by 97.8, 414.7 and 119.9 ps; the cap is 63 ps | [doc/offsets.rst](doc/offsets.rst) |
| hold buffers | under 7% of cell area | 3.77% partition, 1.28% top | `make checks` |
| static IR drop | 3% for each rail, summed | VDD 1.70%, VSS 1.92% summed (partition 0.34% at most, run at `08be0e3`; top VDD 1.37%, VSS 1.58%, run at `dc73ca0`); the top's share is under its 2% | VDD 1.70%, VSS 1.92% summed (partition 0.34% at most, run at `08be0e3`; top VDD 1.37%, VSS 1.58%, run at `dc73ca0`); the top's share is under its 2%_RUN |
| SLVT cells | at most 28% | 3.8% partition, 11.2% top | `make checks` |
| partition utilization | 62% at the floorplan | 60.6% | `make check-utilization` |
| router violations, unrouted nets | none | none at either level | flow report, `make ci` |
| throughput | 1,875 results per 1,000 cycles | 1,901 on the bench's workload run | sign-off bench |
| shadow-hit latency | 12 cycles | 12 on the bench's seeds; 13 on one further seed (design review L3) | bench `shadow` |
| mutants | 26 of 30 | 26 partition (passes), 25 top | sign-off mutant checks |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches or more at both levels | sign-off coverage checks |
| planned size | 67,000 cells a partition, 25,000 top | 87,928 and 44,622 synthesized; 109,013 and 73,347 placed and routed | `runs/2026-12-24_window_depth.rst`, synthesis at `83b2ac5` |

Closed:

- The specification, the interface, the partition internals, the
  integration notes and the design review table, with the cases S1 to S6
  and the review of the layout changes (L2 and L3 are open, below).
- Two Murphi models of the ordering protocol (`make model`, outside CI).
- The RTL of both levels at full size, frozen at `83b2ac5`, with the
  reference model, the RLDRAM3 model and the SRAM models. All twelve
  bench runs pass at both levels, and coverage is over 90%.
- The flow of both levels from synthesis to GDS: scan chains stitched
  by location, the partition's clock tree, the top's own trunk, global
  and detailed routing with no violation, a routed repair stage, fill,
  GDS, and the partition's LEF and Liberty views written one corner a
  session.
- core_clk insertion (review L1): 587 ps at SS through the partitions,
  against 650 ps, since both trees take SLVT buffers.
- Hold-buffer area at both levels, since hold repair after the clock
  tree pads with delay cells.
- Flat timing in the functional mode at SS and FF, with the `dfiN_` ports.
- The top's IR drop, since each reorder SRAM has M7 straps of its own.
- Equivalence of both final netlists with the RTL (`make eqcheck`), the
  scan shift through all 8 partition chains and 36 top chains
  (`make scan-sim`), and the four-state reset bench.
- The project's own checks of the targets that the sign-off command does
  not measure (`make checks`, `make clock-checks`, `make flat-timing`),
  each seen to fail on bad inputs.

Open, each in `signoff/pending` or the design review with its figure:

- Flat timing in the shift mode misses setup at 13,538 endpoints by up
  to 356.3 ps. The 900 ps bound on the raw resets, which each level
  meets alone, runs through both levels once `test_mode` passes the
  pins: 473 ps at the top to the farthest partition pin and 765 ps
  inside it. A bound of one shift period breaks the specification's
  0.9 ns limit on `set_max_delay`, so the bound must be split between
  the levels, with a layout of each.
- The partition's last whole run (`08be0e3`) failed its sdc check on
  that shift-mode bound, now taken back, and the top's levels check
  needs a PASS run of the partition on the same GDS in the same build,
  so both runs are to be repeated at `dc73ca0` or later.
- The top's mutant draw catches 25 of 30, against 26.
- A shadow hit can exceed 12 cycles when register reads of its own lane
  wait ahead of it at a busy `rq_` port (review L2, about 14 cycles by
  count) or when the other lane's update writes take the shadow port
  (review L3, 13 cycles on one bench seed).
- Size: both levels are over their planned cells, and `WINDOW_DEPTH`
  stays at 48 (`runs/2026-12-24_window_depth.rst`).
- Throughput holds on the bench's seed but is marginal: the mean of
  eight long runs is 1,874 to 1,876.
- `make signoff` has not been run end to end; the sign-off runs and
  project checks above were run one by one.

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
