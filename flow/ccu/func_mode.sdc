# ccu functional mode case

# Hold scan_en low
# The functional modes never shift, so the scan enable tree is timed in
# scan_shift alone. func.sdc and func_arr_off.sdc leave scan_en free because
# the flow reads them and must repair hold on the shift paths as well.
set_case_analysis 0 [get_ports scan_en]
