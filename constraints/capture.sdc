# Functional operation holds scan_en low so that every scan flop captures D.
set_case_analysis 0 [get_ports scan_en]
