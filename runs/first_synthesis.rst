First synthesis
===============

The lane and the top were synthesized from the first RTL that compiled, at
the slow corner with the RVT, LVT and SLVT cells and every register kept
under its own name. ``make synth`` wrote these counts
(``build/LEVEL/reports/synth_cells.txt``)::

  sbt_lane: 38519 standard cells, 6104.7 um2, 10142 flops
    RVT     27616  71.7 %
    LVT      5991  15.6 %
    SLVT     4912  12.8 %
  sbt_rdo: 14863 standard cells, 2116.6 um2, 3200 flops

Both meet the clock by the synthesis estimate (1 ps and 2 ps to spare). The
kept A0 registers are present: ``u_quant.u_quantizer.lambda_q[16]`` in the lane
and ``u_decide.res_flag_q`` at the top. The lane is about 48% over the
estimate of 26,000 cells, mostly because of its 10,142 flip-flops.

To help choose ``N_MULT``, the lane was also synthesized with copies of the
package in a scratch folder:

======  ========  ==========  ======
N_MULT  cells     area (um2)  flops
======  ========  ==========  ======
4       33,658    5,479.5     9,646
6       33,686    5,473.6     9,646
8       38,519    6,104.7     10,142
10      37,944    6,047.6     10,142
12      38,824    6,119.9     10,142
======  ========  ==========  ======

The counts for 6 and 10 equal those for 4 and 8 in flip-flops, which suggests
that the engine rounds ``N_MULT`` to the values it supports (4 and 8). No
value reaches 26,000 cells. The nearest is 4.

The RTL was still changing while these runs were made, so the counts move by
a few hundred cells between runs. The committed lane (c68ea0d), with
``N_MULT`` 4, synthesizes to 34,388 cells (5,544.0 um2, 9,658 flops) and the
top to 14,777 cells.
