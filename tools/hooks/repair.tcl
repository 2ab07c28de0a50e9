# the lanes' pass-through scan paths miss by more than repair can reach, so
# the ends that can be closed are closed regardless of the worst one
set_opt_config -close_reachable 1

# Repair on global routes otherwise buffers every net into or over a lane
# against crosstalk, which sign-off does not judge: at the top that took 4,000
# buffers and cost 170 ps.
set_signoff_parts -noise_cures 0
