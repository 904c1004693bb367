# Metal-only ECO: edit

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
log_step "reading $::env(ECO_START_DB)"
read_libraries
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dir [stage_dir eco_edit]
file mkdir $dir

# Write the start netlist and the centre of every cell, for the check
write_verilog $dir/start.v
set file [open $dir/locations.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f" [$inst getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $file

# Apply the edit, noting every net whose pins change
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "edit: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "edit: $inst_name has no pin $pin"
    }
    return $iterm
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "edit: no net $name"
    }
    return $net
}

# Move one pin to another net. The spares are dont_touch, which also guards their pins.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $held
}

# Take an unused spare: each named input leaves its cluster's tie net for a
# net of the layout, and each named output drives a new net
proc use_spare {inst_name inputs outputs} {
    if {![regexp {^spare_[a-z0-9]+_[0-9]+$} $inst_name] || [string match spare_tie_* $inst_name]} {
        error "edit: $inst_name is not a spare gate"
    }
    foreach {pin net_name} $inputs {
        set iterm [find_iterm $inst_name $pin]
        if {![$iterm isInputSignal]} {
            error "edit: $inst_name/$pin is not an input"
        }
        set old [$iterm getNet]
        if {$old eq "NULL" || ![string match spare_tie_net_* [$old getName]]} {
            error "edit: $inst_name/$pin is on no spare tie net, so the spare is in use"
        }
    }
    foreach {pin net_name} $outputs {
        set iterm [find_iterm $inst_name $pin]
        if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
            error "edit: $inst_name/$pin is no open output"
        }
        if {[$::block findNet $net_name] ne "NULL"} {
            error "edit: the new net $net_name exists already"
        }
        move_pin $iterm [odb::dbNet_create $::block $net_name]
    }
    foreach {pin net_name} $inputs {
        move_pin [find_iterm $inst_name $pin] [find_net $net_name]
    }
}

proc rewire {pin_path net_name} {
    set split [string last / $pin_path]
    set iterm [find_iterm [string range $pin_path 0 [expr {$split - 1}]] [string range $pin_path [expr {$split + 1}] end]]
    if {![$iterm isInputSignal]} {
        error "edit: $pin_path is not an input"
    }
    move_pin $iterm [find_net $net_name]
}

log_step "applying $::env(ECO_EDIT_SCRIPT)"
source $::env(ECO_EDIT_SCRIPT)
log_step "edit applied: [dict size $touched] nets touched"

# Prove the edited netlist and write the report; the checkpoint is written only after the proof
write_verilog $dir/edited.v
exec python3 [file dirname [info script]]/eco_edit.py \
    --script $::env(ECO_EDIT_SCRIPT) --start $dir/start.v --edited $dir/edited.v \
    --old $::env(ECO_OLD_NETLIST) --new $::env(NETLIST) --locations $dir/locations.txt \
    --lef {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS) --lib {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS) \
    --report $dir/edit.rpt >@ stdout 2>@ stderr

set file [open $dir/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

save_stage eco_edit
