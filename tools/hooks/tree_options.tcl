# Buffers alone and no copies of gates, so that the tree keeps each clock
# gate in place and leaves can be told by their buffers; the skew and slew
# limits bound what the builder would otherwise spend on timing.
set tree_options [list -no_inverters -no_gate_clones -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
