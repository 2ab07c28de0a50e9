Scan ports in the functional mode
=================================

The top's scan data ports carried the 400 ps budget of the functional mode,
and chains 0 to 31 run from the west edge through the lanes to the east edge
with no register at the top. To meet ``u_lane3/scan_in``, the clock tree had
four and two delay buffers ahead of the clock pins of ``u_lane3`` and
``u_lane2``, so the four lane copies were clocked at different times, and
that offset was the largest part of what failed the lane budgets.

Choice
------

Of the two ways open, a setup false path on the scan data ports in the
functional mode was chosen over a pipeline flip-flop for each chain at the
top. With ``scan_en`` at 0 no scan flip-flop captures its scan input, and the
chains' outputs are observed only in shift, so no functional path runs
through these ports. The equivalence proof of each level's final netlist
against its RTL, with ``scan_en`` held at 0 and ``scan_out`` left out, shows
that no register or other output depends on ``scan_in``. The exception is
``set_false_path -setup`` from ``scan_in*`` and to ``scan_out*`` in the
``func`` SDC of both levels, so hold stays timed. Shift keeps the chains timed
at 10 ns. No RTL changed, and the delay buffers and the flow's mechanism for
them were removed.

The lane's timing views are written without the exception. The first top
run against views written with it failed the crossing check on 32 paths
(``scan_in[31] (asynchronous) to u_lane3.scan_in[7]``), because a lane scan
pin without a setup arc makes the top's scan input look asynchronous.

Figures
-------

Mean clock arrival at each lane copy's flip-flops at the slow corner, and
flat timing of both levels (``scripts/flat_timing.py``):

====================================  ==================  ===========  ==========  ==============================
layouts                               lane copies (ps)    setup (ps)   hold (ps)   worst setup end
====================================  ==================  ===========  ==========  ==============================
``lane_full_3`` with ``top_full_4``   400, 411, 466, 499  +1.7         +12.6       ``u_lane3`` scan input
``top_b``, flow extraction            381, 380, 380, 391  +19.3        -13.3       ``u_lane3/bc_data``
``run_d``, flow extraction            372, 373, 371, 371  +18.9        +12.0       ``u_lane3/bc_data``
====================================  ==================  ===========  ==========  ==============================

``top_b`` missed hold by 13.3 ps at the CU-stream port registers
(``cu_data[80]`` to ``u_cu_in.in_data[80]``) at the fast corner. The top's own
flow read +14.9 ps on the same paths. Across both levels the mean clock
arrival that sets the port reference counts the lanes' 18,752 flip-flops,
which the tree clocks ahead of the top's own because it balances each lane
on the longest internal latency of its view, so the reference moves earlier
and the port registers lose hold. Repair at the top now gives its
input port paths 30 ps of hold beyond the constraints (``PORT_HOLD_MARGIN``),
and ``run_d`` met hold everywhere.

The flat runs on flow extraction read each level's own SPEF for both corners.
The figures of sign-off's extraction are in the record of the closing run.
