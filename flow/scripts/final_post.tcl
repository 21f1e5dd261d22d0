# FINAL SLACK
# Setup and hold over both corners on the extracted wires, which the flow's gate holds to the pending list.
report_worst_slack -max
report_worst_slack -min
