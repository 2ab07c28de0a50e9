Top placement
=============

The first placement of ``sbt_rdo`` missed the clock by 849 ps at the slow
corner, with ideal clocks. The worst paths had two causes.

The scan chains of the top were cut in columns, as in the lane, so a chain
could start 470 um from its ``scan_in`` pin on the west edge. The pins' places
were read with ``getFirstPinLocation``, which returns a status word before the
coordinates, so the stitcher never saw that the inputs and outputs lie on
opposite edges. It now reads the pin boxes, and chains whose ports face each
other across the die are cut in bands and walked from west to east.

Global placement then spread the units along the whole spine. Paths of
``dispatch`` ran from x = 15 um to x = 467 um (``rd_sample`` to ``bc_data``), and
``cu_in`` registers stood near the east edge::

  -853.0  x    15..  467  u_dispatch.rd_sample[*][4]$_DFF_P_/QN -> u_dispatch.bc_data[*]$_DFFE_PP_/D
  -690.5  x   347..  467  u_cu_in.cu_ready_q$_SDFF_PP0_/QN -> cu_ready

Regions that hold each unit near its data (``cu_in`` and ``dispatch`` at the west
end, ``decide`` and the output stage at the east end) first made it worse. Only
registers carried their unit's name, and the scan swap, which replaces every
flip-flop, dropped them from their groups. With the swap ahead of the regions,
and the top synthesized with its modules' borders kept so that every cell
carries its unit's name, the regions guide global placement and are removed
before legalization. Setup repair at placement (``repair_timing -setup``)
closed most of the rest, mostly long wires between ``cu_in`` and ``decide``.

What remained were the energy squarers of ``dispatch``, chains of FAx1 cells
that met the clock in the synthesis estimate by 2 ps and missed it by 60 ps
after placement, and the scan outputs of the lanes, which run 460 um to the
east edge. Synthesis now takes a late derate of 1.10, 5% over that of the
constraints, for both levels.

Estimating the top's wires on the mean of M4 to M7, as if its long wires ran
over the lanes on M6 and M7, closed placement with 41.7 ps to spare. A global
route of that placement (a probe outside the flow, timed on the routes'
estimates) then missed by 436 ps, on ``out_data`` of ``u_lane0`` running
420 um to the output stage, because the router kept much of the spine's
traffic on M2 to M5. With the kit's own wire values, placement repairs more
and the same probe misses by 138.6 ps (``cost_data`` of ``u_lane0`` into
``decide``). The kit's values stay.

======================================  ========  ===========  =======
placement                               WNS (ps)  TNS (ps)     cells
======================================  ========  ===========  =======
columns, no regions, no setup repair    -1,016    -165,285     22,126
bands, no regions, no setup repair      -853      -130,558     22,066
bands, regions, no setup repair         -1,065    -86,762      21,233
bands, regions, setup repair            +9.1      0            20,078
the same on a later RTL                 -61.7     -2,015       19,966
synthesis late derate 1.10              -56.1     -763         not recorded
top wires estimated on M4 to M7         +41.7     0            18,969
narrower strips, commit c68ea0d         +7.8      0            18,954
kit's wire values, commit c68ea0d       -91.3     -1,430       19,950
======================================  ========  ===========  =======

The last two rows are the top of commit c68ea0d, whose strips beside the
lanes were narrowed (12 um west, 8 um for decide and for the east strip, 3 um
between the columns) to a die of 474.77 x 212.76 um, first with the M4 to M7
estimate and then with the kit's wire values. Its worst paths with the kit's
values are the lanes' scan outputs on their way to the east edge, which the
scan pins' record follows further.

The RTL changed between these runs, by some hundred cells at first and by
half the lane's flops at the end, which moves the figures but not the
conclusions. The figures rest on the lane's placement-level timing view (slow
corner, ideal clocks) and on estimated wires, so they are estimates. Hold is
not repaired at placement (-5.4 ps with ideal clocks). In the first runs the
RTL tied the top's ``scan_out`` low, so the chains through the lanes could not
be traced. Later RTL passes the lanes' scan outputs through, and the scan
shift check passes all 36 chains.
