# Extraction of the routed layout

set final $::env(DPD_BUILD)/final
set name $::env(DESIGN_NAME)

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $final/$name.def

# Give the cut layers the platform's via resistances, which the technology LEF
# leaves at zero. The platform states them in kohm.
set rc [open $::env(RC_SCRIPT)]
set vias 0
while {[gets $rc line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kohm}]
        incr vias
    }
}
close $rc
if {$vias == 0} {
    error "$::env(RC_SCRIPT) gives no via resistance"
}
puts "extract: $vias cut layers with the platform's via resistance"

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$name.spef
puts "extract: wrote $final/$name.spef"
