Scan pins of the lane
=====================

In the functional mode the constraints give every top port 400 ps outside
the die, the scan outputs too. A lane's scan output reaches the top's
``scan_out`` pin on the east edge through no register, so the lane's own
delay to its pin and the top's wire of up to 420 um share 463.8 ps. At the
top of commit c68ea0d this was the worst path after placement::

     1   11.2   87.0  202.5  202.5 v u_lane0/scan_out[1] (sbt_lane)
     ...
                41.2   11.2  555.1 v scan_out[1] (out)
                             -91.3   slack (VIOLATED)

The lane's chains are columns of its core, each walked up one half and down
the other, so they start and end at the column's foot. The scan pins stood
in two groups at the ends of the south edge, up to 80 um from the ends of
their chains. They now stand at the foot of their own chain's column, and
the other interfaces keep their groups in spine order along the rest of the
edge.

==========================================  ==============  ==============
                                            pins grouped    pins at feet
==========================================  ==============  ==============
lane delay to ``scan_out`` (worst, ps)      202.5           137.6
top, output group WNS after placement (ps)  -91.3           -24.3
==========================================  ==============  ==============

The two columns come from different RTL (c68ea0d, and the working tree of
the next hour, whose lane has half the flops), so the change of the figures
is not the pin move alone. The rest of the gap was the top's wire, which
eight BUFx6f covered in about 350 ps at the slow corner.

At the top the scan pins stood at the far ends of their edges, ``scan_in``
above the CU stream on the west edge and ``scan_out`` above the level stream
on the east edge, so a lane's chain climbed about 170 um to reach them. Both
groups now stand lowest on their edges, next to the spine. On the same RTL
and lane views the top went from -55.0 ps (output group, ``u_lane0`` scan
output) to +21.9 ps after placement, with the output group at +32.0 ps.

The scan shift check and the floorplan check pass on both levels after
both moves.

The budget of the scan ports in the functional mode, where the chains carry
no data, is a matter of the constraints and is not changed here.
