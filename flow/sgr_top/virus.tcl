# ==============================================================================
# virus.tcl
# Vectorless power-virus activity and power sums
# ==============================================================================

# Random FP32 data toggles every bit about every other cycle. Until the bench's
# virus activity exists, every net without a clock takes that rate.
set virus_activity_rate 0.5

proc virus_activity {} {
    set rate $::virus_activity_rate
    set_power_activity -input -activity $rate -duty 0.5
    set_power_activity -global -activity $rate -duty 0.5

    # Every macro reads and writes in every cycle, and every clock gate is open.
    # The timer leaves these pins at the global rate all the same (duty 0.5 on
    # u_buf0.u_ram/ren_in, set on the pin or on its driver), so the memories
    # are counted at the view's 2.0 mW where the power is summed.
    set enables [concat [get_pins -quiet */ren_in] [get_pins -quiet */wen_in] [get_pins -quiet */ENA]]
    if {[llength $enables]} {
        set_power_activity -pins $enables -activity 0 -duty 1
    }
}

# Total power in watts of a list of instance names at the first corner
proc instance_power {names} {
    set corner [lindex [sta::corners] 0]
    set total 0.0
    foreach name $names {
        set inst [get_cells $name]
        set total [expr {$total + [lindex [sta::instance_power $inst $corner] 3]}]
    }
    return $total
}
