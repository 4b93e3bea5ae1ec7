# Wiring check of a routed level

# Count opens, dead ends, rings and joints by metal alone
set wiring_faults [check_wiring]
