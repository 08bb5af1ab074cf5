# ==============================================================================
# shift.sdc
# Scan shift mode of the slice
# ==============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] sgr_slice.sdc]
