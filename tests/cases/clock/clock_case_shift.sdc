# Constraints of the small clock cases in a mode that holds the clock gate's pins at 1

# Read the functional constraints
source [file join [file dirname [info script]] clock_case.sdc]

# Hold the enable and test pins of the clock gate at 1
set_case_analysis 1 [get_ports d]
