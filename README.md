# urbino-rlc: RLDRAM3 lookup controller

urbino-rlc is the lookup controller of a line-card packet processor. It
takes one-flit lookups, table updates and configuration packets on two
64-bit request lanes, keeps a table of 2^20 entries of 256 bits in four
RLDRAM3 channels, with every entry replicated in all 16 banks of its
channel, and returns one result for every packet in lane order. It is
built in ASAP7 for a 1.11 GHz core clock and four 533 MHz PHY clocks,
as a top level `rlc_top` with four copies of the hardened channel
partition `rlc_chan`, and 18 SRAMs.

![Routed top level](runs/2026-12-24_rlc_top_route_22.png)

The picture shows the routed top level of commit `5c4c769` with its
signal wires: the four partitions in a row along the south edge (their
own wires are inside their abstracts), and the band of top logic with
its two spread groups of reorder SRAMs along the north edge. Pictures
with the placed cells coloured by unit are
[runs/2026-12-24_rlc_top_units_22.png](runs/2026-12-24_rlc_top_units_22.png)
(lane intakes blue, steering queues orange, request ports green,
crossbars red, reorder buffers purple, result stages brown, partitions
dark grey) and
[runs/2026-12-24_rlc_chan_units_6.png](runs/2026-12-24_rlc_chan_units_6.png)
(intake blue, window orange, bank selector green, shadow red, return
purple, ECC brown, crossings pink, PHY sequencer olive).

## Status

This is release 1.0, commit `eeb0097`
([doc/release.rst](doc/release.rst)). One `make signoff` from a clean
checkout at that commit rebuilt both levels from the RTL to GDS and ran
the sign-off command on each, and one `make handoff` in the same
checkout built the hand-off views and passed their checks. The
partition is signed off. The block is not: its mutant check misses by
one mutant, the five survivors change nothing that a test at the ports
can see, and nothing else fails. Every project check of the same run
passed (flat timing in both modes, clock, cell, hold and IR checks,
scan shift, equivalence, the four-state reset bench and the bump
sources). The RTL changed after the freeze (`83b2ac5`) at `93eb114`, to
meet the shadow-hit bound (design review L2 to L6). The release run
gave the same sign-off figures, cell counts and wire lengths as the
clean run at `5c4c769`, whose layouts the pictures show. Every figure
below holds for both runs, unless a row names another run.

| level | sign-off run | verdict |
|---|---|---|
| `rlc_chan` | `make signoff` at `eeb0097`, clean build | SIGNOFF PASS: 27 checks pass |
| `rlc_top` | `make signoff` at `eeb0097`, same build | SIGNOFF OPEN: 27 checks pass, levels among them; mutants (25 of 30 against 26) is listed in `signoff/pending` |

The excerpts of the release run and its hand-off are in
[runs/2026-12-25_release_1.0.rst](runs/2026-12-25_release_1.0.rst),
those of the run at `5c4c769` in
[runs/2026-12-24_make_signoff.rst](runs/2026-12-24_make_signoff.rst),
and the mutant survivors in
[runs/2026-12-25_top_mutants.rst](runs/2026-12-25_top_mutants.rst).
The closure changes are in
[runs/2026-12-24_shift_resets.rst](runs/2026-12-24_shift_resets.rst),
[runs/2026-12-24_shadow_bound.rst](runs/2026-12-24_shadow_bound.rst) and
[runs/2026-12-24_throughput.rst](runs/2026-12-24_throughput.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS | 0 ps | +41.7 ps partition, +27.5 ps top (sign-off); +10.8 ps timed flat | sign-off slack check; `make flat-timing` |
| hold at SS and FF | 0 ps | +10.4 ps partition, +12.9 ps top (sign-off, worst corner); +10.5 ps timed flat at FF, both modes | sign-off slack check; `make flat-timing` |
| core_clk insertion | 650 ps from the block pin | 584.9 to 588.4 ps at SS through the partitions (top 353.7 to 357.2 ps, partition 231.2 ps); 619.4 ps timed flat with derates | `make clock-checks`, `make flat-timing` |
| PHY clock insertion | 380 ps from the partition pin | 110.0 ps at SS (128.9 ps from the block pin) | `make clock-checks` |
| skew | 60 ps in a partition, 120 ps across | 29.6 ps in the partition, 16.8 ps at the top at SS; 37.3 ps across the block, timed flat with derates | `make clock-checks`, `make flat-timing` |
| scheduled offsets | none over 120 ps | none applied: the three planned paths meet setup by 62.1, 450.7 and 92.4 ps; the cap is 61.6 ps | [doc/offsets.rst](doc/offsets.rst) |
| hold buffers | under 7% of cell area | 3.78% partition, 2.20% top | `make checks` |
| static IR drop | 3% for each rail, summed | VDD 1.77%, VSS 1.88% summed (partition VDD 0.40%, VSS 0.37%; top VDD 1.37%, VSS 1.51%, under its 2%) | `make check-ir` on both sign-off runs |
| SLVT cells | at most 28% | 4.0% partition, 10.2% top | `make checks` |
| die area | 28,483 um2 partition, 175,600 um2 block | 28,483 and 174,234 um2 | sign-off goals |
| router violations, unrouted nets | none | none at either level | sign-off routing check |
| throughput | 1,875 results per 1,000 cycles | 1,901 on the bench's workload run; mean of eight long runs 1,874.9 (RTL of `83b2ac5`, listed) | sign-off bench; [runs/2026-12-24_throughput.rst](runs/2026-12-24_throughput.rst) |
| shadow-hit latency | 12 cycles | at most 10 over 3,136 hits on eight seeds and seven directed cases; exactly 9 on an idle block | bench `shadow` |
| mutants | 26 of 30 | 27 partition, 25 top (listed) | sign-off mutant checks at `eeb0097` |
| coverage | 90% of lines and branches | 100% of lines at both levels, 99.7% and 99.6% of branches | sign-off coverage checks |
| size | first plan 67,000 cells a partition, 25,000 top | 87,014 and 44,448 synthesized; 107,679 and 73,074 routed | synthesis and final reports at `5c4c769` |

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
  layouts, built from the release run at `eeb0097`: 31 files, the
  Liberty views within 1.1 ps of the routed layouts at every port group,
  and every supply strap of the two highest supply layers on its own net.
- Release 1.0 at `eeb0097`, with its notes in
  [doc/release.rst](doc/release.rst).

Open, each in `signoff/pending` or the design review with its figure:

- The top's mutant draw catches 25 of 30, against 26. The five
  survivors and why none shows at the ports are in `signoff/pending`.
- The long-run throughput mean is 1,874.9 against 1,875. Three changes of
  the read path stayed within the seeds' spread, and the limit is the 128
  reorder slots of each lane.
- Both levels are over their first planned sizes, and `WINDOW_DEPTH`
  stays at 48 for throughput.
- The hand-off's pin check matches the block's supply pins on M1, M2
  and M6 by place only, and traces nets on M8 and M9 alone.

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
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, offset table) in `build/handoff`, with their manifest and checks, after `make signoff`; `make handoff-bad-cases` then shows each check failing on a bad input |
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
- [doc/release.rst](doc/release.rst): release 1.0, its views and known limitations
- [doc/offsets.rst](doc/offsets.rst): the scheduled clock offsets (generated)
- [runs/](runs): the run table and a record of each run that decided something
