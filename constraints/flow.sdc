# The flow reads a copy of this file from its own results folder, so the constraints are found through the environment.
# Scan enable stays free here, so that shift paths are timed and get hold repair.
set scan_enable_free 1
source [file join $::env(MANDOLA_CONSTRAINTS) func.sdc]
