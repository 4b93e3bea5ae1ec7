Mutants of the top after the clean run
======================================

The clean run at ``5c4c769`` caught 24 of the 30 mutants of the top's main draw, against 26
(``mutants/mutants.csv`` of that run). Six survived::

   survivor 9 (all): rtl/top/rlc_xbar.sv:53: 'stage_slot[p] == head_slot' stuck at 0, in the logic of u_xbar0.arrival_hit
   survivor 13 (all): rtl/chan/rlc_chan_regs.sv:47: 'corrected && !corrected_full' inverted ...
   survivor 16 (all): rtl/chan/rlc_cmd_crossing.sv:40: u_chan1.u_cmd_crossing.push_stopped[4] stuck at 1
   survivor 20 (all): rtl/common/rlc_clock_gate.sv:4: ... clk inverted at pin CLK of u_chan0.u_window.group[0].u_gate.u_cell
   survivor 25 (all): bit 28 of 'or' inverted, in the logic of u_chan1.u_shadow.referenced
   survivor 26 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_chan1.u_bank_select.elapsed

The mutant build of that run selects a mutant at run time (``+signoff_mutant=N``). All twelve
bench runs were repeated on it with survivors 16, 20 and 25 and with no mutant, and every log
line of each run was the same as without the mutant, the progress counts included. None of the
three changes even the timing of what the bench sees.

Cause
-----

Reading the RTL around each survivor gave these reasons.

- 9 turns off the crossbar's head bypass, so a result at the head of its reorder buffer goes
  through the SRAM. It only adds a cycle, and the shadow run's worst hit went from 10 to 11, still
  inside 12.
- 13 needs 2^32 corrected lookups before the counter's full flag matters.
- 16 clears a crossing's write pointer 3 cycles into a core reset in place of 8. The core reset
  lasts at least 111 cycles and reaches the PHY side at once, so nothing pops in between.
- 20 clocks one window group's payload registers on the falling edge, so they are written half a
  cycle early. No payload is read before its entry's valid bit, which is clocked as before.
- 25 frees shadow entry 28 a cycle early while a hit names it, or holds it while hits name it.
  The hit's read has already used the memory, and the credit loop through the top takes longer
  than a cycle, so no result or credit changes.
- 26 resets a bank timer to 62 in place of 63. The bank is free after reset either way, and 63 is
  reached in the next cycle.

Tests added
-----------

Only survivor 9 shows at the ports, as latency. The interface specification now states the
latency of a shadow hit on an idle block, exactly 9 cycles, which is the planned path, and the
shadow run times one such hit for every lane and channel (``3e78b29``). With the same commit the
specification states that a lane takes 32 updates for a channel during its PHY reset, one for
each shadow credit, and the phy_reset run checks that in two rounds on every channel. Survivor 25
would show there if it ever cost a credit.

The first draft of the credit check failed on the design in one round: the PHY reset of channel 0
fell one cycle after the last write of a walk, and lane 0 then took 31. The walk's completion
was lost with the crossings, the update was written again after the reset, and its credit came
back when that walk ended. The specification's PHY reset row now says so, and the 32-update rule
asks for 20 quiet cycles before the reset. The bench waits 100.

On the mutant build of ``5c4c769``, rebuilt with the new bench:

========== ====================================================================
mutant     result
========== ====================================================================
none       12 of 12 runs pass
9          caught by the shadow run: the idle hit on lane 0, channel 1 took 10
           cycles
25         12 of 12 runs pass
========== ====================================================================

Two faults written into a scratch copy of the write shadow, never committed, showed that the
credit check fails: an entry that is never freed (lane 0 took 31 on every channel) and the two
lanes' credit pulses swapped.

The bench's twelve runs took 44.4 s one after the other on the mutant build, against 44.0 s
before, and the phy_reset run's simulated time grew from 14 to 20 us. The idle-hit cases took
the place of a fixed wait, so the shadow run stayed at 169 us.

What stays open
---------------

With survivor 9 caught the draw should give 25 of 30, one short of the bar. The other five
survivors change nothing that a test at the ports can see, and the design and the draw stay as
they are, so ``rlc_top:mutants`` stays in ``signoff/pending``. The release run of ``make
signoff`` gives the figure of record.
