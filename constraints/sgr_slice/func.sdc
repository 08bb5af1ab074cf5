# ==============================================================================
# func.sdc
# Functional mode of the slice
# ==============================================================================

set sdc_mode func
source [file join [file dirname [info script]] sgr_slice.sdc]
