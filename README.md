# urbino-rlc: RLDRAM3 lookup controller

urbino-rlc is the lookup controller of a line-card packet processor. It
takes one-flit lookups, table updates and configuration packets on two
64-bit request lanes, keeps a table of 2^20 entries of 256 bits in four
RLDRAM3 channels, with every entry replicated in all 16 banks of its
channel, and returns one result for every packet in lane order. It is
built in ASAP7 for a 1.11 GHz core clock and four 533 MHz PHY clocks,
as a top level `rlc_top` with four copies of the hardened channel
partition `rlc_chan`, and 18 SRAMs.

![Routed top level](runs/2026-12-26_rlc_top_route_1.2.png)

The picture shows the routed top level of the release run of 1.2 (commit
`5ab5129`) with its signal wires: the four partitions in a row along
the south edge (their own wires are inside their abstracts), and the
band of top logic with its two spread groups of reorder SRAMs along the
north edge. Pictures with the placed cells coloured by unit, from
earlier layouts, are
[runs/2026-12-24_rlc_top_units_22.png](runs/2026-12-24_rlc_top_units_22.png)
(lane intakes blue, steering queues orange, request ports green,
crossbars red, reorder buffers purple, result stages brown, partitions
dark grey) and
[runs/2026-12-24_rlc_chan_units_6.png](runs/2026-12-24_rlc_chan_units_6.png)
(intake blue, window orange, bank selector green, shadow red, return
purple, ECC brown, crossings pink, PHY sequencer olive).

## Status

Release 1.2 (commit `a023b20`, [doc/release.rst](doc/release.rst))
counts the refresh interval in cycles of each channel's own PHY clock,
times every register behind a clock gate in the shift mode, measures
the throughput at the PHY's longest read latency, and narrows the
partition's reset waiver. Its layouts come from one `make signoff` from
a clean checkout of `5ab5129`, and `a023b20` changes no layout. Both
sign-off runs then ran whole, one at a time, from a checkout of
`b6e2fd8` (`a023b20` with documents and records) on that build. The
partition is signed off. The block `rlc_top` is not. The sign-off
figures below come from those two runs, and the figures of the
project's own checks from the `make signoff` at `5ab5129`, on the same
layouts.

| level | sign-off run | verdict |
|---|---|---|
| `rlc_chan` | `signoff run` at `b6e2fd8` on the build of `5ab5129` | SIGNOFF PASS, 28 checks pass |
| `rlc_top` | `signoff run` at `b6e2fd8` on the build of `5ab5129` | SIGNOFF OPEN, not signed off. 27 checks pass, and the mutant check (25 of 30 against 26) and the throughput goal (1,849 against 1,875) are open as listed |

The changes, the tests that fail without them and the excerpts of the
release run are in
[runs/2026-12-26_release_1.2.rst](runs/2026-12-26_release_1.2.rst).
Earlier release runs are in
[runs/2026-12-25_release_1.1.rst](runs/2026-12-25_release_1.1.rst) and
[runs/2026-12-25_release_1.0.1_2598b25.rst](runs/2026-12-25_release_1.0.1_2598b25.rst),
and the top's mutant survivors in
[runs/2026-12-25_top_mutants.rst](runs/2026-12-25_top_mutants.rst) and
[runs/2026-12-25_mutant_patience.rst](runs/2026-12-25_mutant_patience.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS | 0 ps (the release asks +10 ps) | +30.3 ps partition, +55.9 ps top (sign-off); +16.9 ps timed flat | sign-off slack check; `make flat-timing` |
| hold at SS and FF | 0 ps (the release asks +5 ps) | +7.2 ps partition, +4.5 ps top (sign-off, FF, `req0_valid` into `u_lane0.ready_release_q`); +10.1 ps timed flat at FF, both modes | sign-off slack check; `make flat-timing` |
| shift mode over every register | every register clock pin reached | 30,122 of 30,122 in the partition and 14,128 of 14,128 at the top (hold check), 134,608 of 134,608 flat; shift setup at SS +200.3 ps partition, +5,423.5 ps top, +199.7 ps flat; shift hold +20.1 and +32.5 ps at SS, +6.7 and +6.9 ps at FF, +10.1 ps flat at FF | `make checks`; `make flat-timing` |
| slew | 320 ps | 216.4 ps partition, 304.9 ps top, at SS; clock-pin slew 33.9 ps in the partition at TT | sign-off electrical check |
| core_clk insertion | 650 ps from the block pin | 594.5 to 605.5 ps at SS through the partitions (top 313.8 to 324.8 ps, partition 280.7 ps); 635.9 ps with the 5% derate in the flat timing | `make clock-checks`; `make flat-timing` |
| PHY clock insertion | 380 ps from the partition pin | 159.8 ps at SS (178.1 ps from the block pin) | `make clock-checks` |
| skew | 60 ps in a partition, 120 ps across | 48.8 ps in the partition, 26.6 ps at the top, 62.7 ps across the block at SS | `make clock-checks` |
| scheduled offsets | none over 120 ps | none applied: the three planned paths meet setup by 86.3, 511.7 and 123.3 ps at SS | [doc/offsets.rst](doc/offsets.rst) |
| PHY strip share | 40 ps in, 85 ps out (specification) | 31.9 ps in, 73.4 ps out at SS | `make flat-timing` |
| hold buffers | under 7% of cell area | 0.75% partition (1,466 cells), 0.34% top (482 cells) | `make checks` |
| static IR drop | 3% for each rail, summed | VDD 1.83%, VSS 1.90% summed (partition 0.48% and 0.40%, top 1.35% and 1.50%) | sign-off IR checks; `make check-ir` |
| SLVT cells | at most 28% | 4.4% partition, 3.8% top | `make checks` |
| die area | 28,483 um2 partition, 175,600 um2 block | 28,483 and 174,234 um2, unchanged | sign-off goals |
| partition utilization at the floorplan | 62% (2 points of tolerance) | 54.8% (listed) | `make checks` |
| router violations, unrouted nets | none | none at either level | sign-off routing check |
| throughput | 1,875 results per 1,000 cycles at every read latency from 4 to 24 | 1,849 at read latency 24 and 1,852 with latencies drawn from 4 to 24 on the bench's workload run (listed); 1,893 at latency 4 in the same run; four seeds of 60,000 cycles on the RTL of `9bd5d7c`: 1,857 to 1,866 at latency 24, 1,881 to 1,888 at latency 4 | sign-off goal; [runs/2026-12-26_release_1.2.rst](runs/2026-12-26_release_1.2.rst) |
| refresh | one every REFRESH cycles of the channel's own `phy_clkN`, at most 32 cycles late | at most 0 cycles late over 136 refreshes a channel with two PHY clocks 0.1% off, 35,000 cycles; at most 20 late at REFRESH 64 with full traffic (probe) | bench `timing` |
| shadow-hit latency | 12 cycles | at most 10 over 3,136 hits on eight seeds and seven directed cases; exactly 9 on an idle block | bench `shadow` |
| mutants | 26 of 30 | 26 of 30 partition, 25 top (listed) | sign-off mutant checks |
| coverage | 90% of lines and branches | 100% of lines and 99.7% of branches in the partition, 100% and 99.6% at the top | sign-off coverage checks |
| size | first plan 67,000 cells a partition, 25,000 top | 70,159 and 44,448 synthesized; 81,531 and 63,866 routed | sign-off size figures |

Power on the workload, at TT, is 27.24 mW for the partition and
240.69 mW for the block (27.41 and 241.96 mW in release 1.1, whose
workload ran at read latency 12 alone). The workload now measures three
phases, at read latencies of 24, 4 to 24 and 4. The partition's figure
is the Liberty power of its cells and SRAMs with the workload's
activity, plus the fixed 3 mW and 6 mW that the limits give its two
SRAMs. The block's figure counts each partition at its own run's
figure, the top's own cells, the ten reorder SRAMs' Liberty power and
their fixed 3 mW each. Both are estimates, since the SRAM views are
typical only.

Closed:

- The specification, the interface, the partition internals, the
  integration notes, the design review table (S1 to S6, L1 to L6) and
  the scan protocol.
- Two Murphi models of the ordering protocol and the window pipeline
  (`make model`, outside CI), brought up to the new shadow port.
- The RTL of both levels at full size, with the reference model, the
  RLDRAM3 model and the SRAM models. All twelve bench runs pass at both
  levels.
- The refresh schedule in cycles of each channel's own PHY clock. The
  bench's timing run fails on the RTL that paced it from `core_clk`
  (refresh 33 cycles late on a PHY clock 0.1% fast).
- The shadow-hit bound (review L2 to L6): every packet uses the shadow
  three cycles after its transfer, and a lane waits behind its own
  update or register packet until it has left.
- Timing of the shift mode over every register: the constraints hold the
  scan flops' SE pins at 1 and the clock gates' test pins at 0, and the
  project's hold check and flat timing fail on a clock pin that no
  rising edge reaches.
- Flat timing in both modes at SS and FF. The shift mode holds the reset
  pins high, as the scan protocol does.
- The flow of both levels from synthesis to GDS, with the block's supply
  pins on its M9 straps.
- The hand-off views (`make handoff`) and their checks against the
  layouts: the Liberty views against the routed layouts at every port
  group, every supply strap of the two highest supply layers on its own
  net, and plain SDC files for each level, mode and corner, which source
  nothing and are timed against the project's constraints on the same
  layout. The hand-off of 1.2 ran at `b6e2fd8` on the release build,
  and its checks passed.
- The PHY strip allowances of the specification agree with the layout,
  and the flat timing fails where the top's share exceeds them.
- The account of cells and power by unit, kind and buffered net
  (`make account`), run on the release of 1.2 at `b6e2fd8`.
- The buffers on the partitions' result buses at the top: 1.30 added
  cells a bit on `rs0_data` and `rs1_data` against 1.5 (2,657 cells on
  2,048 bits), down from 1.52 in release 1.1, counted from the account
  at `b6e2fd8`.
- Releases 1.0 at `eeb0097`, 1.0.1 at `2598b25`, 1.1 at `8070389` and
  1.2 at `a023b20`, with their notes in [doc/release.rst](doc/release.rst).

Open, each in `signoff/pending` or the design review with its figure:

- The block is not signed off. The top's mutant draw catches 25 of 30,
  against 26. The five survivors and why none shows at the ports are
  in `signoff/pending`. The sign-off command's `patience` setting does
  not reach the proofs that would decide two of them, so the row's
  reason starts with `tool:`. Sign-off 1.6d in the sign-off run of 1.2
  at `b6e2fd8` gave the same five survivors.
- The throughput misses 1,875 results per 1,000 cycles at the PHY's
  longer read latencies: 1,849 at latency 24 on the bench, 1,857 to
  1,866 over long runs. The limit is the 128 reorder slots of each
  lane, which a longer read latency holds longer
  (`rlc_top:goals:bench_read_results_per_kcycle`,
  `throughput_long_runs`).
- Both levels are over their first planned sizes, and `WINDOW_DEPTH`
  stays at 48 for throughput.
- The hand-off's pin check matches the block's supply pins on M1, M2
  and M6 by place only, and traces nets on M8 and M9 alone.
- The partition's floorplan utilization is 54.8% against the
  specification's 62% start, because the die stays as it was sized at
  the RTL freeze while synthesis needs less area
  (`partition_utilization`). The specification's start utilization and
  the unchanged die can't both hold, and the choice between them is
  open.
- The top has 63,866 placed cells against 62,000 (`top_cells`).
- The top's sign-off hold at FF is +4.5 ps, under the +5 ps that the
  release asks, on a lane input port.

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
| `make pictures` | layout pictures of both levels, routed and with the cells coloured by unit |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, plain SDC for each mode and corner, offset table) in `build/handoff`, with their manifest and checks, after `make signoff`; `make handoff-bad-cases` then shows each check failing on a bad input |
| `make account` | cells and power of each level by unit, kind and buffered net, from a build's layouts and its sign-off's parasitics and activity (`ACCOUNT_BUILD` names another build) |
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
- [doc/release.rst](doc/release.rst): the releases, their views and known limitations
- [doc/offsets.rst](doc/offsets.rst): the scheduled clock offsets (generated)
- [runs/](runs): the run table and a record of each run that decided something
