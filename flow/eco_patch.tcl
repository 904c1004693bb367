# Functional ECO: patch

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
log_step "reading $::env(ECO_START_DB)"
read_libraries
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dir [stage_dir eco_patch]
file mkdir $dir

# Write the routed netlist and compute the patch against it
write_verilog $dir/layout.v
log_step "computing the patch"
exec python3 [file dirname [info script]]/eco_patch.py \
    --old $::env(ECO_OLD_NETLIST) --new $::env(NETLIST) --layout $dir/layout.v \
    --lef {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS) --lib {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS) \
    --tcl $dir/patch.tcl --report $dir/patch.rpt --cells $dir/new_cells.txt >@ stdout 2>@ stderr

# Apply it, noting every net whose pins change
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc eco_create {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: an instance $name exists already"
    }
    odb::dbInst_create $::block $master $name
}

proc eco_connect {inst_name pin net} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || $net eq "NULL" || $net eq ""} {
        error "eco: cannot connect $inst_name/$pin"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc eco_place_like {inst_name old_name} {
    set inst [$::block findInst $inst_name]
    set old [$::block findInst $old_name]
    if {$inst eq "NULL" || $old eq "NULL"} {
        error "eco: cannot put $inst_name where $old_name stands"
    }
    $inst setOrient [$old getOrient]
    $inst setLocation {*}[$old getLocation]
    $inst setPlacementStatus PLACED
}

proc eco_remove {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name to remove"
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

source $dir/patch.tcl

# Drop the nets that the removed gates leave without pins
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr dropped
    }
}
log_step "patch applied: [dict size $touched] nets touched, $dropped empty nets dropped"

set file [open $dir/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

connect_supplies
save_stage eco_patch
