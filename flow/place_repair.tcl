# SETUP REPAIR
# Nets from the slices to the hub run up to a millimetre, and repair_design only mends their slew.
# Setup is repaired here, before the tree, so that the placed design shows the logic's own paths.
estimate_parasitics -placement
repair_timing_helper -setup
