# SETUP REPAIR AT PLACEMENT
# Scan flops arrive after the floorplan's repair, so nothing has sized them
# for their loads yet. One setup repair here, on ideal clocks, saves the tree
# stage from starting far behind.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
