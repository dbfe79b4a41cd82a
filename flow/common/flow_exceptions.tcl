# Flow-only timing exceptions

# Drop the at-speed setup of scan_en
# The flow SDC leaves scan_en free, so that shift paths get hold repair. It
# only changes in scan shift at 100 MHz, which sign-off times in its own
# mode, and its 14,000-pin tree cannot meet the functional period from an
# input delay of 40%.
set_false_path -setup -from [get_ports scan_en]
