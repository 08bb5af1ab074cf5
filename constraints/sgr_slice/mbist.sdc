# ==============================================================================
# mbist.sdc
# Memory test mode of the slice
# ==============================================================================

set sdc_mode mbist
source [file join [file dirname [info script]] sgr_slice.sdc]
