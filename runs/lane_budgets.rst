Lane port budgets per interface
===============================

Flat timing of ``lane_full_3`` with ``top_full_4`` refuted the lane's single
60% outside share on 154 pins (least budget slack -141.1 ps at
``u_lane3/bc_free``), and most of that came from the clock offsets of the east
lanes (``runs/scan_ports.rst``). With the offsets gone, the budgets were set
again for each interface from the flat figures, closed in the lane, and
confirmed by flat timing of both final layouts.

Figures
-------

Largest delay outside the lane on the setup side, in % of 888.8 ps, at the
slow corner (``NOTE outside`` of ``scripts/flat_timing.py``, flow extraction
of both levels):

=================================  ==========  ==========  ==========  =========
interface                          ``top_b``   ``run_d``   ``run_e``   budget
=================================  ==========  ==========  ==========  =========
broadcast, candidate (inputs)      70.0        69.1        68.6        72
select (inputs)                    52.1        49.6        63.0        75
broadcast, candidate, level        70.6        76.3        75.1        80
stream (outputs)
cost (outputs)                     73.1        66.5        67.7        80
reset (input)                      40.5        44.5        48.5        60
=================================  ==========  ==========  ==========  =========

``top_b`` and ``run_d`` ran on lanes closed to 72% for the broadcast,
candidate and level stream and 68% (``top_b``) or 75% (``run_d``) for cost
and select. ``run_d`` found ``u_lane2/cand_ready`` at 76.3%, and ``top_b``
``u_lane2/cost_valid`` at 73.1%: both end in deep control logic at the top
(the dispatch state and the enables and clock gate of ``decide``), and the
worst interface moved from run to run by up to 6 points. Every output then
got 80%, and ``run_e`` is the lane closed to the final shares.

Flat timing of ``run_e``, both modes at both corners, passed every item:
setup +21.3 ps at SS, hold +13.3 ps at FF, every lane pin within its share
(least budget slack +30.0 ps at ``u_lane3/bc_data[163]`` on inputs and
+43.9 ps at ``u_lane0/out_data[11]`` on outputs). The lane copies were
clocked at 413, 399, 397 and 397 ps at SS.

The lane itself met the tighter inside budgets with less margin: its flow read
+8.7 ps at SS after the route, against +30.8 ps at 60%.

Not run here: flat timing on the sign-off command's extraction, which the
closing run gives.
