# Setup repair after legalization

# Legalization moves cells off their global places, and a small driver that moved away from its
# loads can cost tens of ps. One more round of repair, legalized again, takes that back.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
