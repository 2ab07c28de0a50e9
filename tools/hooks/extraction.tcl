# extracted parasitics replace the estimates in timing at every corner
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
