# ==============================================================================
# grid.tcl
# Slice power grid, M1 rails to M6 pins
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The M6 straps are the slice's supply pins; the top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The macros' M4 supply bars are joined by the M5 straps that cross them.
define_pdn_grid -name buffers -macro -cells $macro_master -halo "$macro_halo $macro_halo $macro_halo $macro_halo" \
    -voltage_domains CORE
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen
