# HOLD REPAIR
# Ends under the margin are padded up to it and no further, and ends that
# meet it keep what they have.
set hold_repair_options {-hold_missed_only -hold_beyond 0}

# ESTIMATES
# Without the kit's extraction rules the router's estimates of the global
# routes read the clock tree 25 to 30 ps later than extraction at the fast
# corner, and the macros' clock pins later still (run r19). The platform's
# wire values, read again with the constraints, end the rules, so the stages
# read this hook behind the constraints.
set_extraction_rules_file $platform/rcx_patterns.rules
