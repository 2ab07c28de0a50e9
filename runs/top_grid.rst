Static drop of the top after the lane's new outline
===================================================

The lane's new synthesis made it 0.43 um wider and 0.54 um shorter, so the
top's outline and the places of the lanes and of the east column moved. The
whole sign-off of the top on that layout (``top_s2``) read::

  fail drop/VDD: 1.1407 % (at most 1), 7.98 mV at u_ofifo1.u_mem (411.124, 32.064)

The output memories are 8.3 um wide, so the core's M5 straps at a 5.4 um
pitch cross each of them once or twice, and the last M7 pair of the 10.8 um
pitch stands about 10 um short of the core's east edge, where the memories'
clock buffers and the port logic are. A narrower east strip (6.27 um, which
gave the former die width back) left the figure unchanged, so the edge alone
was not the cause.

==============================================  ===========  ==========================================
grid                                            VDD drop     worst point
==============================================  ===========  ==========================================
as before (``top_s2``)                          1.14%        ``u_ofifo1.u_mem``
M5 straps at 2.7 um over the memories           1.12%        the memories' clock buffer at x = 418.6
and one M7 pair more at the east edge           0.83%        the same buffer
the same layout, whole sign-off (``top_s3``)    1.11%        ``u_lane0`` (76.254, 100.98)
lane M6 straps centred on the lane pins         pass         ``top_s4``
==============================================  ===========  ==========================================

The first three rows come from ``signoff run --only ir`` on trial layouts,
which gave the lanes less current than a whole run does, so the drop at the
lanes showed only in ``top_s3``. There the fixed offset of the top's M6
straps over the lanes, set for the former lane height, no longer put a VDD
and a VSS strap either side of the middle of the lanes' M5 supply pins, where
sign-off feeds each lane's current. The offset now follows from the lane's
height. A trial that centred the M7 pairs on the core instead left 384
router faults and was dropped.
