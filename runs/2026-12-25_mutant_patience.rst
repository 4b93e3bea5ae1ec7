Mutants of the top with a longer time-out
=========================================

Two of the top's five survivors, 25 (shadow entry 28's referenced bit) and 26 (a bank timer's
reset value, 62 for 63), change nothing that the bench sees. The mutant check replaces a mutant
that its own proof shows to change no output, and leaves one that is still undecided after about
a minute a survivor. The sign-off configuration of the top now sets ``patience = 10``, which the
sign-off command describes as multiplying every tool's time-out, and the mutant check ran alone
with it::

   signoff run signoff/rlc_top.toml -j 12 --only mutants --out build/mut_p10

The run read the RTL and bench of ``74b319d``, the same as release 1.0, with the patience line
of the commit that adds this record. It took 776 s.

Result
------

The draw and its verdicts came out as in the release run at ``eeb0097``, though mutant 29 was
caught by another bench run first. Mutant 22 was proved equivalent again and replaced by mutant
30, which the workload run caught. No survivor was decided. ::

   OPEN  mutants      1 of 2 items passed, 776 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

======== ========================================= ===========================================
survivor proof of the sign-off command             what the log shows
======== ========================================= ===========================================
13       undecided                                 empty log, limit ``--cpu=20``
16       undecided                                 empty log, limit ``--cpu=20``
20       decided: the mutant changes an output     ``SATISFIABLE`` in the combinational check
25       undecided                                 empty log, limit ``--cpu=20``
26       undecided                                 empty log, limit ``--cpu=20``
======== ========================================= ===========================================

The command lines beside the logs (``mutants/proofs/*.log.cmd``) hold the same CPU limits as in
the release run at patience 1: 20 s for each equivalence proof and 127 s for each search for a
change that shows only at a RAM's pins. The setting therefore does not reach these proofs, and
the proofs of 25 and 26 stop before the prover prints anything, as they did before. The
control draw passed with 15 of 20, the same five survivors as in the release run.

What follows
------------

``rlc_top:mutants`` stays listed with 25 of 30 against 26. Its reason now starts with ``tool:``,
because the command's time-out setting leaves the proofs that would decide 25 and 26 at their
default limits. The check that stands in is the project's own comparison in the record "Mutants
of the top after the clean run": all twelve bench runs gave the same log lines with survivors 16,
20 and 25 as without a mutant. Survivor 26 was not part of that comparison, and its reason rests
on reading the RTL. The draw and its seed were kept, and neither the design nor the draw was
changed. ``patience = 10`` stays in the configuration, since it costs nothing where no tool
times out.

Not run: a draw with another seed, and any proof of the project's own on these mutants.
