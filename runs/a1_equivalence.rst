Equivalence of revision A1
==========================

Each A1 netlist must be proved equal to the patched RTL. The first form of
``make a1-equivalence`` proved the routed A1 netlist directly against the
patched sources, and then against the synthesized patched netlist. At the lane
both passed. At the top the direct proof ended without an answer on its
1,200 s budget, so the make target stopped before the second proof, and the
top's A1 netlist was covered only by the sign-off command's ``equiv`` check.

Runs
----

All runs below were made on the layouts that ``make a1`` builds at commit
98a3007, which match those of 0e5cbb9 cell for cell (lane 32,084 cells,
4,517.9 um2). Times are wall-clock on the threads given.

============================================  ===================  =======  ======================
proof                                         hints                threads  outcome
============================================  ===================  =======  ======================
top A1 netlist against patched sources        A1 synthesis         8        no answer at 1,145 s
top A1 netlist against patched sources        A0 synthesis         8        no answer at 1,153 s
top A1 netlist against patched sources        A1 and A0 synthesis  3        no answer at 1,154 s
the same, unreset registers free after reset  A1 synthesis         4        no answer at 1,147 s
lane A1 netlist against patched sources       A0 synthesis         6        no answer, about 5 min
lane A1 netlist against patched sources       A1 and A0 synthesis  4        passes, about 3 min
top A0 routed netlist against A0 sources      A0 synthesis         6        passes, about 3 min
top A1 synthesis against patched sources      A1 synthesis         4        passes, about 1 min
top A1 netlist against A1 synthesis           A1 and A0 synthesis  4        passes, about 1.5 min
lane A1 synthesis against patched sources     A1 synthesis         4        passes, about 1 min
lane A1 netlist against A1 synthesis          A1 and A0 synthesis  4        passes, about 1 min
lane A0 netlist against A1 synthesis          A1 and A0 synthesis  3        fails, a difference
============================================  ===================  =======  ======================

The four inconclusive runs at the top end with the same diagnosis: no relation
between the registers was found, 4,058 points differ under the pairing tried,
and the first suspects are the polarity of ``u_dispatch.bc_valid`` and
``u_dispatch.bc_kind[1]``, which the change does not touch. The log lines are
in ``tools/README.rst``.

The routed A0 top, with the same tree, hold buffers and spares, proves against
its own sources in about 3 minutes, so the routed netlist alone is not what
stops the search. The cause was not found further. The runs show only that the
search does not converge from the patched sources to the A1 netlist in one
step, and that each of the two shorter steps converges quickly.

Fix
---

``make a1-equivalence`` now proves each level in two steps. The netlist that
synthesis makes of the patched sources is proved against those sources, and
the A1 netlist is proved against that synthesized netlist. Together the steps
prove the A1 netlist equal to the patched sources, because each proof holds
for every power-up state of its candidate, after the same four reset cycles
at the top. The second step takes the stages of both syntheses as hints,
because the A1 netlist keeps the register names of the A0 synthesis. The
direct proof stays available as ``equivalence-direct`` in ``flow/eco.mk`` and
is not part of the sign-off.

The second step was seen to fail on a bad input: the routed A0 lane against
the synthesized A1 lane gives a difference at ``u_trp1.u_mem.wdata_in[48]``.

Not run
-------

The fault case of the second step was run at the lane only. The direct proof
at the top was not run with a budget above 1,200 s.
