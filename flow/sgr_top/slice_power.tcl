# ==============================================================================
# slice_power.tcl
# Virus power of one placed slice, for the top's IR run
# ==============================================================================
# SLICE_BUILD_DIR names the slice's build folder and POWER_STAGE its stage;
# the figures go to POWER_OUT.

source [file join [file dirname [file dirname [file normalize [info script]]]] sgr_slice setup.tcl]
source $flow_dir/sgr_top/virus.tcl
set build_dir $::env(SLICE_BUILD_DIR)

set corner_names {typical}
set corner_tags  {typical TT}
set macro_libs   [list $views_dir/fakeregfile_128x64.lib]
load_stage $::env(POWER_STAGE)
estimate_parasitics -placement
virus_activity

# ------------------------------------------------------------------------------
# Logic and memories
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set logic {}
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    } elseif {![[$inst getMaster] isFiller]} {
        lappend logic [$inst getName]
    }
}
set logic_w  [instance_power $logic]
set memory_w [instance_power $memories]

# The virus reads and writes every macro in every cycle, and the memory view
# gives 2.0 mW a macro at that rate (make check-memory-power), as sign-off takes
# it from the simulated enables. The vectorless figure stays at the global
# rate, because the enables' own duty set on their pins does not reach the
# power sums here, so it is kept beside it only.
set macro_virus_mw 2.0
set memory_mw [expr {[llength $memories] * $macro_virus_mw}]

set figures [list stage $::env(POWER_STAGE) corner typical activity $virus_activity_rate \
    logic_mw [format %.3f [expr {$logic_w * 1e3}]] memories [llength $memories] \
    memory_mw [format %.3f $memory_mw] memory_vectorless_mw [format %.3f [expr {$memory_w * 1e3}]] \
    total_mw [format %.3f [expr {$logic_w * 1e3 + $memory_mw}]]]
write_text $::env(POWER_OUT) [json_object $figures]
puts "slice virus power: $figures"
