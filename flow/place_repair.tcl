# Setup repair on the placed design, ahead of legalization

# The placement target is judged at the slow corner with placement wires, so setup is repaired here
# rather than left to the clock tree stage. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose
report_worst_slack -max
report_tns
