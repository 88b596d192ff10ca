# The flow leaves the scan enable free, so that its net is buffered like any
# other and the shift paths get hold repair. The sign-off modes hold it by
# case analysis.
unset_case_analysis [get_ports scan_en]
