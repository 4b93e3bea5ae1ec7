Shorter paths from the lane ports
=================================

The routed top missed setup at SS by up to 147 ps on paths that start at
the lane ports. From ``res1_ready`` they ran 11 to 15 levels to the
reorder buffer's ``out_data_q``, ``written_q``, ``out_tag_q``,
``read_slot_q`` and ``next_slot_q``, to the crossbar's ``entry_valid_q``,
``ready_q`` and ``oldest_q`` and to the lane's ``in_flight_q``, with 137.3
ps the worst. From ``req0_valid`` they ran 11 to 15 levels to the lane's
``main_flit_q``, ``skid_flit_q``, ``in_flight_q``, ``allocate_slot_q`` and
``data_remaining_q``, with 113.1 ps the worst. The other lane's ports
failed alike. The ports have 405 ps of input delay in the 900 ps cycle,
which leaves about 350 ps for a few gates and one buffered fanout.

The cause was that both ports took part in decisions. The result lane's
ready decided whether the head result entered the output register, and
with it the bank read, the slot step, the written bits, the crossbar's
head bypass and the lane's slot release. The request lane's valid fed
the count of data flits, the slot counter, the slot allocation and the
loads of the flit registers.

The reorder buffer now has a skid register behind its output register.
A result enters the output stage whenever the skid register is empty,
and the result lane's ready only loads the output register, the two
valid bits and a register that releases the slot a cycle after the
transfer. The lane intake loads its main and skid registers whenever
they are free, and the valid only sets their valid bits and the ready.
The count of data flits, the slot count and the slot allocation work
from registers, a cycle later than before. The intake keeps its ready
for both cases of a slot release in the next cycle, and the registered
release picks one, so the lane accepts in the same cycles as before.
No cycle was added on the request or the result path.

The figures below come from the top's synthesis with the Makefile's
synthesis command and script, and from reports of the paths from the
lane ports that were run after it on the synthesized netlist, before any
repair, with ideal clocks and wires by fan-out.

========================================= ======================== ========================
figure                                    before                   after
========================================= ======================== ========================
cells, flops                              43,580, 13,580           44,636, 14,108
cell area                                 9,984 um2                10,236 um2
FLOW-040 estimate                         met, 2 ps to spare       met, 2 ps to spare
``req0_valid``, endpoints and worst       171, -125.9 ps, 13 cells 5, +268.0 ps, 5 cells
``req1_valid``, endpoints and worst       171, -128.0 ps, 15 cells 5, +245.4 ps, 6 cells
``res0_ready``, endpoints and worst       455, -89.9 ps, 6 cells   279, +104.6 ps, 5 cells
``res1_ready``, endpoints and worst       455, -151.9 ps, 9 cells  279, +88.8 ps, 5 cells
``req0_data``, endpoints and worst        132, +146.9 ps, 8 cells  128, +341.1 ps, 3 cells
bench runs passed, both levels            12 of 12                 12 of 12
read_results_per_kcycle                   1,901                    1,901
worst shadow hit, seed 3                  12 cycles                12 cycles
mutants, main draw                        25 of 30                 25 of 30
========================================= ======================== ========================

The estimate no longer lists a path from ``req0_valid`` or
``req1_valid``. Its latest paths from ``res0_ready`` end at the skid and
output valid bits with 38.8 and 43.4 ps to spare. The lane's ready now
passes a select by the registered release before ``req0_ready``, which
the estimate gives 6.6 ps to spare against 29.4 ps for ``res1_valid``.

The shadow run on 60 further seeds (100 to 159) gave a worst hit of 12
cycles on both RTLs. On seed 33 the new RTL gives 13 cycles, for a
lookup of lane 0 that follows an update and a channel register read of
its lane. The RTL before the change gives the same hit, in the same
cycle, when lane 1's sender pauses in the cycles in which the new intake
held its ready low, so the change exposes the case and does not cause
it. The hit waited two cycles at the ``rq_`` port, behind its lane's
register read and the other lane's turn, and two at the shadow port,
where two update writes of the other lane go first.

Routed with this RTL (commit 83b2ac5), the top meets setup at SS by 6.5 ps and hold at FF by
13.2 ps in the flow's own report (run ``2026-12-24_rlc_top_route_18``), against -104.3 ps and
+10.2 ps in run 16 on the RTL before; the port paths no longer appear among its failing
endpoints. The 13-cycle hit stands in the design review as L3 and is not fixed.
