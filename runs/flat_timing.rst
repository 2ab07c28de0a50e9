Flat timing of the final layouts
================================

``make own-flat`` links the top's and the lane's netlists from the sign-off
runs ``top_full_4`` and ``lane_full_3`` with every lane copy as a real
hierarchy, reads the sign-off's extraction of both levels, and times both
modes at the slow and the fast corner::

  mode   corner  setup WNS   setup TNS  hold WNS   hold TNS   (ps)
  func   slow          1.7         0.0      34.7        0.0
  func   fast        156.4         0.0      12.6        0.0
  shift  slow       5483.8         0.0      34.7        0.0
  shift  fast       5667.6         0.0      12.6        0.0

Every path across the hierarchy meets its check. The worst setup path is a
scan input of ``u_lane3`` in the functional mode, from the top's west edge.
The lane copies are clocked later the further east they stand (mean arrival
at SS 400, 411, 466 and 499 ps), because the flow delays the clocks of the two
east lanes to give those scan inputs their time.

The split of the period between the top and the lane is not what the lane's
constraints assume. With 60% of the period outside the lane, 60 input pins
and 94 output pins are short::

  FAIL budget/func/slow/input/setup: 60 of 1372 pins short, least budget slack -125.1 ps at u_lane3/scan_in[3]
  FAIL budget/func/slow/output/setup: 94 of 712 pins short, least budget slack -141.1 ps at u_lane3/bc_free

The lane uses far less than its 40% inside on those pins, so the paths still
meet. The budgets are listed as open in the pending list, to be set again from
these figures. On the earlier layouts of ``top_full_1`` the same check missed
by 16 ps on the same scan input, before the post-route repair aimed at 20 ps.
