# Repair sees scan_en free, so that the shift paths into the scan inputs get
# hold repair and scan_en keeps its buffer tree. Its setup is left out here,
# because it is static in the functional mode and the shift mode gives it 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
