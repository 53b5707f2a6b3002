# HOLD REPAIR
# Ends under the margin are padded up to it and no further, and ends that
# meet it keep what they have.
set hold_repair_options {-hold_missed_only -hold_beyond 0}
