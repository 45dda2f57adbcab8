# fdu_tile constraints for the flow's own timing and repair

source constraints/fdu_tile/func.sdc

# The flow releases scan_en so that setup and hold repair also see the shift
# paths, which the functional mode holds off. Sign-off times each mode alone.
unset_case_analysis [get_ports scan_en]

# scan_en counts from the start of the cycle here. The shift mode gives its tree
# 3 ns, and at the functional port budget of 600 ps repair spent the clock tree
# stage on 3,400 enable endpoints (-47.5 ps, TNS -34 ns) that no mode times.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
