# ==============================================================================
# hold_repair.tcl
# Hold repair options of the place-and-route tool
# ==============================================================================

# Only ends that miss the hold margin are repaired. By default the repair
# also pads ends that meet it narrowly: at the routed top it added 1,847
# buffers for six ends that missed by 2.7 ps at most, and by the top's
# buffer census about 3,000 of its 4,218 hold buffers could go with hold
# still met in every mode at both corners.
set hold_repair_options {-hold_missed_only}
