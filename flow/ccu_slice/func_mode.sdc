# ccu_slice functional mode case

# Hold scan_en low
# Functional mode never shifts, so the scan enable tree is timed in
# scan_shift alone. func.sdc leaves scan_en free because the flow reads it
# and must repair hold on the shift paths as well.
set_case_analysis 0 [get_ports scan_en]
