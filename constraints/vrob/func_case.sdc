# ===========================================================================
# func_case.sdc  Functional-mode case analysis of vrob for sign-off
# ===========================================================================
# The flow leaves scan_en free so that the shift paths get hold repair as well.
# Sign-off times the functional mode with the enable low.
set_case_analysis 0 [get_ports scan_en]
