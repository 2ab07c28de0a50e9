# setup and hold repaired again on extracted wires, routed and extracted anew
# each round; rounds that end worse are undone
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $reports/5_route_drc.rpt]
