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

Release 1.0 (commit `eeb0097`, [doc/release.rst](doc/release.rst))
is the released version: the partition is signed off, and the block
is not, because its mutant check catches 25 of 30 against 26.

The release run of 1.0.1, one `make signoff` and one `make handoff`
from a clean checkout of `57f4b75`, did not make the release. The
partition passed again. The block failed its electrical check on the
slew at the partitions' `scan_out[3]` pins (333.4 ps against 320 ps at
SS), besides the mutant miss. Commit `9ee19b6` places each scan-out
buffer at its port, and on its layouts the block's electrical check,
run alone, passes with 265.9 ps. The partition's full sign-off,
equivalence, the scan shift, the cell and hold checks and the flat
timing passed there too, but the release run at `9ee19b6` has not been
made. The figures below are those
of the run at `57f4b75` unless a row names another.

| level | sign-off run | verdict |
|---|---|---|
| `rlc_chan` | `make signoff` at `57f4b75`, clean build | SIGNOFF PASS: 27 checks pass |
| `rlc_top` | `make signoff` at `57f4b75`, same build | SIGNOFF FAIL: 26 checks pass; electrical fails (8 pins over the slew limit, fixed at `9ee19b6`); mutants (25 of 30 against 26) is listed in `signoff/pending` |
| `rlc_chan` | `signoff run` on the layouts of `9ee19b6` in a working build | SIGNOFF PASS: 29 checks pass, lock and record among them |
| `rlc_top` | `signoff run --only electrical` on the layouts of `9ee19b6` | electrical passes, 13 of 13 items; a full run beside the partition's was stopped by the machine running out of memory |

The excerpts of the run at `57f4b75` are in
[runs/2026-12-25_release_1.0.1.rst](runs/2026-12-25_release_1.0.1.rst),
those of release 1.0 in
[runs/2026-12-25_release_1.0.rst](runs/2026-12-25_release_1.0.rst),
and the mutant survivors in
[runs/2026-12-25_top_mutants.rst](runs/2026-12-25_top_mutants.rst) and
[runs/2026-12-25_mutant_patience.rst](runs/2026-12-25_mutant_patience.rst).
The closure changes are in
[runs/2026-12-24_shift_resets.rst](runs/2026-12-24_shift_resets.rst),
[runs/2026-12-24_shadow_bound.rst](runs/2026-12-24_shadow_bound.rst) and
[runs/2026-12-24_throughput.rst](runs/2026-12-24_throughput.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS | 0 ps | +31.5 ps partition, +29.9 ps top (sign-off); +9.0 ps timed flat | sign-off slack check; `make flat-timing` |
| hold at SS and FF | 0 ps | +10.2 ps partition, +13.5 ps top (sign-off, worst corner); +10.5 ps timed flat at FF, both modes | sign-off slack check; `make flat-timing` |
| slew | 320 ps | 333.4 ps at the partitions' `scan_out[3]` pins in the block (fail); 265.9 ps on the layouts of `9ee19b6` | sign-off electrical check |
| core_clk insertion | 650 ps from the block pin | 602.5 to 609.0 ps at SS through the partitions (top 338.9 to 345.4 ps, partition 263.6 ps); 636.0 ps timed flat with derates | `make clock-checks`, `make flat-timing` |
| PHY clock insertion | 380 ps from the partition pin | 114.4 ps at SS (133.1 ps from the block pin) | `make clock-checks` |
| skew | 60 ps in a partition, 120 ps across | 32.0 ps in the partition, 17.3 ps at the top at SS; 47.5 ps across the block, timed flat with derates | `make clock-checks`, `make flat-timing` |
| scheduled offsets | none over 120 ps | none applied: the three planned paths meet setup by 66.3, 442.7 and 105.3 ps; the cap is 41.0 ps | [doc/offsets.rst](doc/offsets.rst) |
| PHY strip share | 40 ps in, 85 ps out (specification) | 32.2 ps in, 72.0 ps out at SS | `make flat-timing` |
| hold buffers | under 7% of cell area | 4.11% partition, 1.75% top | `make checks` |
| static IR drop | 3% for each rail, summed | VDD 1.74%, VSS 2.02% summed (partition VDD 0.38%, VSS 0.51%; top VDD 1.37%, VSS 1.51%, under its 2%) | `make check-ir` on both sign-off runs |
| SLVT cells | at most 28% | 4.3% partition, 16.5% top | `make checks` |
| die area | 28,483 um2 partition, 175,600 um2 block | 28,483 and 174,234 um2 | sign-off goals |
| router violations, unrouted nets | none | none at either level | sign-off routing check |
| throughput | 1,875 results per 1,000 cycles | 1,901 on the bench's workload run; mean of eight long runs 1,874.9 (RTL of `83b2ac5`, listed) | sign-off bench; [runs/2026-12-24_throughput.rst](runs/2026-12-24_throughput.rst) |
| shadow-hit latency | 12 cycles | at most 10 over 3,136 hits on eight seeds and seven directed cases; exactly 9 on an idle block | bench `shadow` |
| mutants | 26 of 30 | 27 partition, 25 top (listed) | sign-off mutant checks |
| coverage | 90% of lines and branches | 100% of lines at both levels, 99.7% and 99.6% of branches | sign-off coverage checks |
| size | first plan 67,000 cells a partition, 25,000 top | 87,002 and 44,434 synthesized; 108,653 and 74,071 routed | sign-off size figures |

Power on the workload, at TT, was 39.0 mW for the partition and 289.4 mW
for the block in the sign-off runs of release 1.0, and 38.7 and 289.9 mW in
the run at `57f4b75`. The partition's figure is the Liberty power
of its cells and SRAMs with the workload's activity, plus the fixed 3 mW and
6 mW that the limits give its two SRAMs (9.0 mW, while the read-only workload
leaves both SRAMs idle). The block's figure counts each partition at its own
run's figure (38.95 mW in release 1.0), the top's own cells at 45.7 mW (20.9 mW of registers, 9.7 mW
of clock network), the ten reorder SRAMs' Liberty power at 57.9 mW and their
fixed 3 mW each. So 66 mW of the block's figure is set by the limits and not
measured. The account of release 1.0 is in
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
  layout. The run at `57f4b75` wrote 38 files and passed every check.
- The PHY strip allowances of the specification agree with the layout,
  and the flat timing fails where the top's share exceeds them.
- The account of cells and power by unit, kind and buffered net
  (`make account`).
- Release 1.0 at `eeb0097`, with its notes in
  [doc/release.rst](doc/release.rst).

Open, each in `signoff/pending` or the design review with its figure:

- The release run at `9ee19b6`, which holds the fix of the block's slew
  at the partitions' `scan_out` pins. Until it is made, the block's
  other sign-off checks stand at `57f4b75`.
- The top's mutant draw catches 25 of 30, against 26. The five
  survivors and why none shows at the ports are in `signoff/pending`.
  The sign-off command's `patience` setting does not reach the proofs
  that would decide two of them, so the row's reason starts with `tool:`.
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
