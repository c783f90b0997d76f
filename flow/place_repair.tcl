# Setup repair after placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
report_worst_slack -max -digits 1
