# ============================================================================
# pdn.tcl  -  Supply grid from M1 rails to the M8 and M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M8 and M9 mesh holds the block's supply pins. Signals never use them.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 6.48 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 6.48 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing of the rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Each macro draws about 7 mW (4 mW of its own and 3 mW from the workload),
# which enters through few M6 to M7 crossings and runs along the thin M5
# straps. With M6 at 10.8 um over the macros the drop reached 3.8%, so the
# macro straps take the core pitch of 5.4 um, and M8 and M9, which carry no
# signals, take 6.48 um.
define_pdn_grid -name macro_column -macro -cells {fakeram_256x64 fakeram7_256x32} \
    -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid macro_column -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid macro_column -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.5
add_pdn_connect -grid macro_column -layers {M4 M5}
add_pdn_connect -grid macro_column -layers {M5 M6}
add_pdn_connect -grid macro_column -layers {M6 M7} -cut_pitch 0.078
