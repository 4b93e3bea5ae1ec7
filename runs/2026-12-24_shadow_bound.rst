Shadow-hit bound
================

A lookup that hits the shadow must return within 12 core cycles of its accept when no older
lookup of its lane is outstanding. The RTL of the freeze (``83b2ac5``) met that on the bench's
seeds but not in general (design review L2 and L3). The bench's shadow run now times every hit
on eight seeds and in seven directed groups, and fails above 12 cycles (``d72fad3``,
``6dc99f5``). On the frozen RTL it failed::

   shadow: seed 33 worst 13 cycles over 256 hits
   shadow: three register reads against a stream worst 14 cycles
   shadow: both lanes at once worst 15 cycles (27 late of 128)
   shadow: register reads of the other lane worst 14 cycles (31 late of 128)

Cause
-----

A trace of seed 33 put the hit's 13 cycles at two places. At the ``rq_`` port the lanes take
turns, so each packet of the hit's own lane queued ahead of it (its update, a register read)
cost a cycle for the other lane's turn as well. At the shadow port an update wrote one cycle
after its transfer and a hit read three cycles after its own, so any update sent up to two cycles
after the hit, of either lane, could take the hit's cycle.

Fix
---

A first proposal kept the ``rq_`` port on a lane whose last packet was not a lookup. Its review
(L4 to L6) showed that a walk pause handed the port to lane 0 in the middle of lane 1's run, and
that the proposal's own cases still reached 13 to 15 cycles. The design taken (``93eb114``):

- Every packet uses the shadow memory exactly three cycles after its ``rq_`` transfer. An
  update's write is held two cycles behind the intake register, and its index tag is recorded on
  arrival as before. Walk reads take the cycles that no packet uses, and after two cycles of
  waiting the intake holds ``rq_ready`` low once. The bypass queues are gone.
- A lane holds its request ready low after the last flit of an update or a channel register
  packet until that packet has left on ``rq_``. Lookups pay nothing, and each such packet costs
  its lane about two cycles.
- With neither lane ready, the ``rq_`` port keeps its packet and lane.

Results
-------

=============================================== =========== ===========
shadow run group (worst cycles)                 ``83b2ac5`` ``93eb114``
=============================================== =========== ===========
seeds 33 to 40                                  11 to 13    10
three register reads against a stream (L2)      14          10
other lane filling the window (L3)              12          10
both lanes at once, 0 to 3 reads each           15          9
register reads of the other lane                14          9
register write ahead of the hit                 12          10
hit as an update walk starts                    13          9
hit once an update walk writes                  13          10
=============================================== =========== ===========

All twelve bench runs pass, and the workload gives 1,901 results per 1,000 cycles as before. The
window model follows the new port rules (``make model``: messages 5,638,322 states in 83 s,
window 215,516 states in 34 s). Its hit bound in model steps is tight at 3, and
``make model-variants`` catches every variant, variant 5 (walk reads ahead of packets) and
variant 7 (no lane hold) among them.

By argument, no packet of the hit's own lane stands ahead of it at ``rq_``, the other lane's turn
costs at most one cycle, the shadow port none, and one walk pause one more, so a hit returns
within 11 cycles. No run reached 11.

Layout
------

Both levels were rebuilt at ``5c4c769`` with the new RTL (dev build, 4 threads, 11 min):

=============================== ============ ============ ============ ============
figure                           partition    partition    top          top
                                 ``40736c4``  ``5c4c769``  ``40736c4``  ``5c4c769``
=============================== ============ ============ ============ ============
synthesized cells                87,928       87,014       44,622       44,448
routed cells                     109,013      107,679      73,347       73,074
setup at SS, core_clk            +15.2 ps     +34.3 ps     +33.7 ps     +15.2 ps
hold at FF, core_clk             +10.5 ps     +10.5 ps     +13.3 ps     +13.2 ps
router violations                0            0            0            0
=============================== ============ ============ ============ ============

The lane hold adds a path at the top from each partition's ``rq_ready`` through the request port
to the lanes' ready registers. The top's worst setup path at SS is still a result-bus path
(``u_result_chan0_lane1.data_q[59]`` to ``u_rob1.out_data_q[59]``, +15.2 ps), and the new path
was not reported on its own. Registering it instead cost each update a further cycle and failed
the hazard run's update count, so it stays combinational.

Not checked here: the long-run throughput mean on the new RTL (the lookups' path is unchanged),
and an end-to-end trace of a 10-cycle hit.
