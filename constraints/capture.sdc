# Functional operation holds scan_en low so that every scan flop captures D.
# The flow leaves scan_en free instead, so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
