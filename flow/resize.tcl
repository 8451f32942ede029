# ---------------------------------------------------------------------------
# resize.tcl  Scan enable free for electrical repair
# ---------------------------------------------------------------------------

# Functional mode holds scan_en low by case analysis, and repair_design skips
# constant nets. scan_en drives every scan flop and clock gate, so it is freed
# for this step to get a buffer tree; later steps read the constraints again.
unset_case_analysis [get_ports scan_en]
