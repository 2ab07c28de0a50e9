Lane placement
==============

The lane was placed from commit c68ea0d (``N_MULT`` 4), with ``make place``
in a clean build folder and again from an archive of that commit in a scratch
folder, which gave the same figures.

The outline follows from the synthesized area. The floorplan stage
(``build/sbt_lane/reports/floorplan.txt``) adds to the standard cells what the
flow puts in before the lane is checked at placement, and sizes the core for
56.5%, so that the placed lane stays above 56% after rounding to rows::

  standard cells after synthesis                5543.97
  scan flop growth                               704.07
  spares                                         218.68
  placement repair                               187.44
  taps                                           125.97
  macros                                        3908.07
  core                                         18895.68
  utilization %                                   56.56

The scan growth is the area of SDFH over DFFHQN for every flop, the spares
3.5% of the cells, and the placement repair 3% of the cells, which is what
timing-driven global placement added on the first RTL. The clock tree and
the hold buffers are left out of the outline. They come after placement and
only raise the utilization. An earlier outline that counted them (1.5% for
the tree and one buffer at each of the 966 macro inputs) gave 55.2% at
placement, which the floorplan check of CI refuses.

The die is 99.36 x 196.56 um, a height of 1.98 times the width. Placement
gave (``build/sbt_lane/reports/place_summary.txt``)::

  cells              36521 (6428.6 um2)
  spares             1750 (244.2 um2, 3.80 % of cell area)
  utilization        56.4 %
  slvt               6.0 % of cells
  setup wns          35.2 ps
  hold wns           -5.6 ps
  clk wns            35.2 ps
  input wns          145.4 ps
  output wns         102.4 ps
  macro wns          244.5 ps
  u_quant.u_quantizer.lambda_q 446.4 ps

Timing is at the slow corner with the constraints' 5% derates and 25 ps of
setup uncertainty, on estimated wires with ideal clocks. Global placement
ended at an overflow of 0.0996. The eight chains hold 1,239 or 1,240 flops
each, and the scan shift check passed all of them. The spares stand in 250
groups of seven cells on a grid of 8.7 um, and every site lies within 13.3 um
of a spare of each type (``scripts/check_spares.py``). The path into the
lambda register has 446.4 ps of slack, against the 100 ps that revision A1
needs. The netlist of global placement is equivalent to the RTL with
``scan_en`` held low.

Without guidance, global placement put the engine's registers around the
transpose memories (x from 45 to 91 um, y from 126 to 169 um, by the tenth and
ninetieth percentiles), the quantizer between them and ``u_lvl``, and the emit
unit near the ``out_`` pins, as the floorplan intends.

Hold is not repaired at placement. Nothing here is routed, so no overflow of
global routing and no DRC count exists yet.
