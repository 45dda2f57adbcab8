# fdu_tile constraints for the flow's own timing and repair

source constraints/fdu_tile/func.sdc

# The flow releases scan_en so that setup and hold repair also see the shift
# paths, which the functional mode holds off. Sign-off times each mode alone.
unset_case_analysis [get_ports scan_en]
