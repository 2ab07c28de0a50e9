Lane outline in release 1.2
===========================

The lane's outline is derived from its synthesized area at 57% utilization.
The memory clock gates of release 1.2 add enough cell area that the derived
outline grew by one row pair, from 86.83 x 171.72 um to 86.83 x 172.26 um
(14,958 um2), and the top's die with it from 399.60 x 186.30 um to 399.60 x
186.84 um (74,661 um2). The lanes signed off as ``lane_s12`` were of that
taller outline, which none of the documents stated. It was found when the
first release run of release 1.2 was compared with the working build
(``runs/release_run.rst``). The outline of release 1.1 is one of the targets
that release 1.2 holds, because the top's floorplan is built around it, so
the floorplan script can now hold a given outline (``DIE_AREA``) and refuses
one that would fall below the 57% it aims at. The held outline is 57.3%
utilized at placement.

Attempts
--------

Each lane below was built from the same netlist in the held outline and
judged by sign-off's timing checks alone (``signoff run --only
parasitics,slack,clocks``), against the taller lane of ``lane_s12``.

**Held outline, tree as before (h1).** The tree builder, with its skew limit
of 25 ps, kept 46 ps back for what legalizing and routing may add, found
that this took up the limit, and balanced the tree to a skew of 5.9 ps with
nine or ten levels and 304 to 310 ps of latency.

The taller lane's tree had six or seven levels and 245 to 255 ps. Every lane
input is timed from the mean clock arrival, late derated, to its port
register, early derated, so the 55 ps of extra latency cost the input ports
about 5 ps of derate, and the port registers were clocked 45.7 ps before the
reference register at SS, derates included. Sign-off read setup +1.0 ps at ``sel_data[2]``, behind an
input buffer and two hold buffers, and hold +8.0 ps.

**Clusters of 30 um (v2).** Wider leaf clusters gave a tree of eight or nine
levels (264 to 279 ps) and setup +5.8 ps at the broadcast port registers
(``bc_data[204]``), hold +10.5 ps.

**Skew limit of 40 ps (v1).** Since the builder kept back more than its limit
for routing and then balanced to 5.9 ps with extra levels, the limit was raised
to 40 ps, which leaves it room. The tree has six or seven levels again (257.5
to 271.8 ps, skew 14.3 ps), and sign-off read setup +7.3 ps at
``sel_data[0]`` and hold +12.4 ps. This is the lane of release 1.2.

====================================  ============  ============  ============  ============
lane                                  taller        held, h1      held, v2      held, v1
====================================  ============  ============  ============  ============
outline, um                           86.83 x       86.83 x       86.83 x       86.83 x
                                      172.26        171.72        171.72        171.72
tree skew limit, cluster diameter     25 ps, 20 um  25 ps, 20 um  25 ps, 30 um  40 ps, 20 um
tree levels, latency                  6-7, 245-255  9-10,         8-9,          6-7,
                                                    304-310       264-279       258-272
routed cells, utilization             31,973,       32,545,       32,642,       32,222,
                                      58.9%         59.4%         59.4%         59.1%
setup at SS, sign-off                 +9.1 ps       +1.0 ps       +5.8 ps       +7.3 ps
hold at FF, sign-off                  +11.6 ps      +8.0 ps       +10.5 ps      +12.4 ps
====================================  ============  ============  ============  ============

The held outline costs about 2 ps of the lane's setup margin against the
taller one. The held lane was rebuilt at commit 1d77e25 and signed off whole
with ``--record`` as ``lane_s13`` (setup +7.3 ps, hold +12.4 ps, 13.99 mW,
drop 0.10%) and ``lane_a1_s13`` (setup +4.2 ps). The top built around it
needed a tree of its own (``runs/top_tree.rst``).
