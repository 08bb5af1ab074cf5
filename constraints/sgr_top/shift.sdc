# ==============================================================================
# shift.sdc
# Scan shift mode of the top
# ==============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] sgr_top.sdc]
