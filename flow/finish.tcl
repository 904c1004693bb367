# Fill, final views, GDS and picture

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $::env(FINISH_FROM)
set final [stage_dir final]
file mkdir $final

# Fill the rows, unless the start was filled already
if {$::env(FINISH_FILL)} {
    filler_placement $::env(FILL_CELLS)
}
connect_supplies
check_placement

# Final timing on extracted wires. The SPEF of the hand-off comes from the
# extraction step after this stage.
extract_wires finish
report_timing_summary "final"
report_clocks "final"
report_worst_paths $final/paths.rpt
report_utilization "final"
report_design_area
report_ir_drop final

save_stage finish final
write_verilog $final/$::env(DESIGN_NAME).v

# Stream out with KLayout; the LEF paths of its technology count from the DEF's folder
log_step "merging the GDS"
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::env(KLAYOUT_TECH) --output $final/klayout.lyt \
    --lef-files $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS) \
    --reference-dir $final >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) "$::env(SRAM_MASTER)"
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) \
    -rd in_def=$final/$::env(DESIGN_NAME).def \
    -rd in_files=$::env(SC_GDS) \
    -rd seal_file= \
    -rd out_file=$final/$::env(DESIGN_NAME).gds \
    -rd tech_file=$final/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Draw the routed layout
log_step "drawing the layout"
set ::env(PICTURE_DEF) $final/$::env(DESIGN_NAME).def
set ::env(PICTURE_FILE) $final/$::env(DESIGN_NAME).png
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit [file dirname [info script]]/picture.tcl >@ stdout 2>@ stderr
