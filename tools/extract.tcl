# Extraction of a routed level for timing

# Extract for the timer at once
# laypnr's extract_parasitics keeps its result from the timer unless -for_timing is given.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
