# ============================================================================
# views.tcl  -  Hand-off views of the final layout, one corner a session
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set view_dir $::env(VIEW_DIR)
set corner   $::env(CORNERS)
set mode     $::env(VIEW_MODE)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/fanworm_$corner.spef
read_spef $view_dir/fanworm_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read as sign-off reads them, after the parasitics so that the port budgets
# count from the extracted mean clock arrival. The driving cell is left out,
# because the timing model would count it into every arc, and the integrator
# gives the real drivers.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set source_file [open $::env(PROJECT_ROOT)/constraints/fanworm_$mode.sdc]
set text [read $source_file]
close $source_file
regsub -all -line {^set_driving_cell .*$} $text "" text
set copy $view_dir/source_$mode.sdc
set copy_file [open $copy w]
puts $copy_file $text
close $copy_file
source $copy
set_propagated_clock [all_clocks]

# The reference pin of the mean arrival is the slow corner's
if {$corner eq "slow"} {
    write_sdc -no_timestamp $view_dir/fanworm_$mode.sdc
}

# ----------------------------------------------------------------------------
# Timing model, abstract and netlist
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    write_timing_model -library_name fanworm_$corner $view_dir/fanworm_$corner.lib
}
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/fanworm.lef
    write_verilog $view_dir/fanworm.v
}
puts "views: $mode mode at the $corner corner written to $view_dir"
