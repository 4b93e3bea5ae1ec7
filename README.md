# urbino-rlc: RLDRAM3 lookup controller

urbino-rlc is the lookup controller of a line-card packet processor. It
takes one-flit lookups, table updates and configuration packets on two
64-bit request lanes, keeps a table of 2^20 entries of 256 bits in four
RLDRAM3 channels, with every entry replicated in all 16 banks of its
channel, and returns one result for every packet in lane order. It is
built in ASAP7 for a 1.11 GHz core clock and four 533 MHz PHY clocks,
as a top level `rlc_top` with four copies of the hardened channel
partition `rlc_chan`, and 18 SRAMs.

![Routed top level](runs/2026-12-26_rlc_top_route_1.1.png)

The picture shows the routed top level of the release run of 1.1 (commit
`8070389`) with its signal wires: the four partitions in a row along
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

Release 1.1 (commit `8070389`, [doc/release.rst](doc/release.rst))
recovers power and area from release 1.0.1. Its release run, one `make
signoff`, one `make handoff` and one `make account` from a clean
checkout of `8070389`, signs off the partition `rlc_chan`. The block
`rlc_top` is not signed off: its sign-off is OPEN on the mutant draw
alone (25 of 30 against 26, listed in `signoff/pending` with the reason
of each survivor), as in 1.0.1. Of the project checks, only the
partition's floorplan utilization fails: 54.8% against the
specification's 62% start, at the die that was sized for 62% at the RTL
freeze and that this release keeps (listed as `partition_utilization`).
The figures below come from that run unless a row names another.

| level | sign-off run | verdict |
|---|---|---|
| `rlc_chan` | `make signoff` at `8070389`, clean build | SIGNOFF PASS: 27 checks pass |
| `rlc_top` | `make signoff` at `8070389`, same build | SIGNOFF OPEN: 27 checks pass; mutants (25 of 30 against 26) is listed in `signoff/pending` |

The changes, the attempts behind them and the excerpts of both release
runs of 1.1 (`2857835`, which missed the flat setup, and `8070389`) are
in [runs/2026-12-25_release_1.1.rst](runs/2026-12-25_release_1.1.rst).
The release run of 1.0.1 is in
[runs/2026-12-25_release_1.0.1_2598b25.rst](runs/2026-12-25_release_1.0.1_2598b25.rst),
and the mutant survivors in
[runs/2026-12-25_top_mutants.rst](runs/2026-12-25_top_mutants.rst) and
[runs/2026-12-25_mutant_patience.rst](runs/2026-12-25_mutant_patience.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS | 0 ps (the release asks +10 ps) | +32.9 ps partition, +43.6 ps top (sign-off); +23.0 ps timed flat | sign-off slack check; `make flat-timing` |
| hold at SS and FF | 0 ps (the release asks +5 ps) | +9.0 ps partition, +7.1 ps top (sign-off, FF); +10.1 ps timed flat at FF, both modes | sign-off slack check; `make flat-timing` |
| slew | 320 ps | 246.0 ps in the block (`u_chan0/scan_in[1]`, SS, limit 309.4 ps there), 234.8 ps in the partition | sign-off electrical check |
| core_clk insertion | 650 ps from the block pin | 601.7 to 619.0 ps at SS through the partitions (top 305.5 to 322.8 ps, partition 296.2 ps); 649.8 ps with the 5% derate in the flat timing | `make clock-checks` |
| PHY clock insertion | 380 ps from the partition pin | 152.4 ps at SS (170.5 ps from the block pin) | `make clock-checks` |
| skew | 60 ps in a partition, 120 ps across | 47.1 ps in the partition, 28.9 ps at the top, 63.6 ps across the block at SS | `make clock-checks` |
| scheduled offsets | none over 120 ps | none applied: the three planned paths meet setup by 64.5, 500.4 and 149.5 ps; the cap is 31.0 ps | [doc/offsets.rst](doc/offsets.rst) |
| PHY strip share | 40 ps in, 85 ps out (specification) | 31.4 ps in, 72.3 ps out at SS | `make flat-timing` |
| hold buffers | under 7% of cell area | 0.77% partition (1,501 cells), 0.43% top (609 cells) | `make checks` |
| static IR drop | 3% for each rail, summed | VDD 1.61%, VSS 1.78% summed | `make check-ir` on both sign-off runs |
| SLVT cells | at most 28% | 6.2% partition, 7.4% top | `make checks` |
| die area | 28,483 um2 partition, 175,600 um2 block | 28,483 and 174,234 um2, unchanged | sign-off goals |
| partition utilization at the floorplan | 62% (2 points of tolerance) | 54.8% (listed) | `make checks` |
| router violations, unrouted nets | none | none at either level | sign-off routing check |
| throughput | 1,875 results per 1,000 cycles | 1,901 on the bench's workload run; mean of eight long runs 1,874.9 (RTL of `83b2ac5`, listed) | sign-off bench; [runs/2026-12-24_throughput.rst](runs/2026-12-24_throughput.rst) |
| shadow-hit latency | 12 cycles | at most 10 over 3,136 hits on eight seeds and seven directed cases; exactly 9 on an idle block | bench `shadow` |
| mutants | 26 of 30 | 27 partition, 25 top (listed) | sign-off mutant checks |
| coverage | 90% of lines and branches | 100% of lines at both levels, 99.7% and 99.6% of branches | sign-off coverage checks |
| size | first plan 67,000 cells a partition, 25,000 top | 70,015 and 44,434 synthesized; 81,223 and 65,153 routed | sign-off size figures |

Power on the workload, at TT, was 27.41 mW for the partition and
241.96 mW for the block in the release run of 1.1 at `8070389` (38.71
and 288.25 mW in release 1.0.1). The partition's figure is the Liberty power of its
cells and SRAMs with the workload's activity, plus the fixed 3 mW and
6 mW that the limits give its two SRAMs (9.0 mW, while the read-only
workload leaves both SRAMs idle). The block's figure counts each
partition at its own run's figure (27.41 mW), the top's own cells and
the ten reorder SRAMs' Liberty power, and their fixed 3 mW each. The
bench's mixed run, with updates, draws 20.28 mW in the partition
(31.57 mW in 1.0.1), measured on the build of `2857835`, whose partition
is the same as the release's. The cells and power by unit and kind are in
[runs/2026-12-25_cells_power.rst](runs/2026-12-25_cells_power.rst)
(`make account`).

Closed:

- The specification, the interface, the partition internals, the
  integration notes, the design review table (S1 to S6, L1 to L6) and
  the scan protocol.
- Two Murphi models of the ordering protocol and the window pipeline
  (`make model`, outside CI), brought up to the new shadow port.
- The RTL of both levels at full size, with the reference model, the
  RLDRAM3 model and the SRAM models. All twelve bench runs pass at both
  levels.
- The shadow-hit bound (review L2 to L6): every packet uses the shadow
  three cycles after its transfer, and a lane waits behind its own
  update or register packet until it has left.
- Flat timing in both modes at SS and FF. The shift mode holds the reset
  pins high, as the scan protocol does.
- The flow of both levels from synthesis to GDS, with the block's supply
  pins on its M9 straps.
- The hand-off views (`make handoff`) and their checks against the
  layouts: the Liberty views against the routed layouts at every port
  group, every supply strap of the two highest supply layers on its own
  net, and plain SDC files for each level, mode and corner, which source
  nothing and are timed against the project's constraints on the same
  layout. The release run at `2598b25` wrote 38 files and passed every
  check. From commit `189ba90` on, the hand-off writes its offset table
  from the build's own clock runs. The hand-off of `2598b25` carries the
  table as committed there, from the run at `57f4b75`.
- The PHY strip allowances of the specification agree with the layout,
  and the flat timing fails where the top's share exceeds them.
- The account of cells and power by unit, kind and buffered net
  (`make account`).
- The partition's sign-off, and every check of the block but the
  mutant draw, in the release run at `2598b25`.
- Releases 1.0 at `eeb0097`, 1.0.1 at `2598b25` and 1.1 at `8070389`,
  with their notes in [doc/release.rst](doc/release.rst).
- The power and area recovery of release 1.1: clock gating in the
  partition, scan chains ordered by clock gate, hold repair without
  padding, the router's crosstalk cures off. The partition draws
  27.41 mW and the block 241.96 mW on the workload, against targets of
  32.0 and 258 mW, and the partition's hold cells fell to 1,501.
- The flat timing of release 1.1: the top's routed repair aims at 50 ps
  of setup, because the flat timing counts the lane budgets from the
  whole block's mean clock arrival, 28 ps after the top's own. The flat
  setup at SS went from -11.4 to +23.0 ps.

Open, each in `signoff/pending` or the design review with its figure:

- The block is not signed off: the top's mutant draw catches 25 of 30,
  against 26. The five survivors and why none shows at the ports are
  in `signoff/pending`. The sign-off command's `patience` setting does
  not reach the proofs that would decide two of them, so the row's
  reason starts with `tool:`. The release runs at `2598b25`, `2857835`
  and `8070389` tried it again with the same result, the last with
  sign-off 1.6d, whose proofs still stop after 20 s.
- The long-run throughput mean is 1,874.9 against 1,875. Three changes of
  the read path stayed within the seeds' spread, and the limit is the 128
  reorder slots of each lane.
- Both levels are over their first planned sizes, and `WINDOW_DEPTH`
  stays at 48 for throughput.
- The hand-off's pin check matches the block's supply pins on M1, M2
  and M6 by place only, and traces nets on M8 and M9 alone.
- The partition's floorplan utilization is 54.8% against the
  specification's 62% start, because release 1.1 keeps the die sized at
  the RTL freeze while synthesis needs less area
  (`partition_utilization`). The specification's start utilization and
  the unchanged die can't both hold, and the choice between them is
  open.
- The top has 65,153 placed cells against 62,000 (`top_cells`) and
  1.52 buffers a bit on the partition result buses against 1.5
  (`top_bus_buffers`), each after six attempts. Dropping the
  placement's repairs met the bus figure, but the top's clock insertion
  then moved with the placement past the 650 ps limit in two of three
  runs.
- The flat timing's `core_clk` insertion with the 5% derate is 649.8 ps,
  0.2 ps inside the limit, so a change that moves the top's placement
  can break it.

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
