# Spare cells

proc place_spare_cells {{share 0.01} {tile_size 40.0} {control_share 0.05}} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Find the masters
    set kinds {
        inv    INVx1_ASAP7_75t_L
        buf    BUFx2_ASAP7_75t_L
        nand2  NAND2x1_ASAP7_75t_L
        nor2   NOR2x1_ASAP7_75t_L
        aoi21  AOI21x1_ASAP7_75t_L
        oai21  OAI21x1_ASAP7_75t_L
        xor2   XOR2x1_ASAP7_75t_L
        mux2   AO22x1_ASAP7_75t_L
        sdfh   SDFHx1_ASAP7_75t_L
    }
    set masters [dict create]
    foreach {kind name} [concat $kinds tie $::env(TIE_LO_CELL)] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                error "spares: $name is barred by DONT_USE_CELLS ($pattern)"
            }
        }
        dict set masters $kind $master
    }

    # Read the grid off the core and its rows
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set columns [expr {max(1, round([$core dx] / double([dbu $tile_size])))}]
    set tile_rows [expr {max(1, round([$core dy] / double([dbu $tile_size])))}]

    # Keep the tiles short enough for the reach bound in a low core
    if {[info exists ::env(SPARE_TILE_ROWS)] && $::env(SPARE_TILE_ROWS) ne ""} {
        set tile_rows $::env(SPARE_TILE_ROWS)
    }
    set tile_width [expr {[$core dx] / $columns / $site_width * $site_width}]
    set tile_height [expr {[$core dy] / $tile_rows / $row_height * $row_height}]

    # Bin the placed logic cells by tile and quarter
    set control_prefixes {u_finalizer u_window_merge u_chain u_ring u_cdc}
    set logic 0
    set cells [dict create]
    set control [dict create]
    set nearest [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            error "spares: [$inst getName] exists already"
        }
        if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
            continue
        }
        incr logic
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
        set column [expr {min($columns - 1, $x / $tile_width)}]
        set row [expr {min($tile_rows - 1, $y / $tile_height)}]
        set tile [list $column $row]
        set quarter [list $column $row [expr {min(1, 2 * ($x - $column * $tile_width) / $tile_width)}] \
                         [expr {min(1, 2 * ($y - $row * $tile_height) / $tile_height)}]]
        dict incr cells $tile
        dict incr cells $quarter
        foreach prefix $control_prefixes {
            if {[string match $prefix* [$inst getName]]} {
                dict incr control $tile
                break
            }
        }

        # Keep the cell nearest to the centre of its tile and of its quarter
        set centres [list \
            $tile [expr {($column + 0.5) * $tile_width}] [expr {($row + 0.5) * $tile_height}] \
            $quarter [expr {($column + 0.25 + 0.5 * [lindex $quarter 2]) * $tile_width}] \
            [expr {($row + 0.25 + 0.5 * [lindex $quarter 3]) * $tile_height}]]
        foreach {key centre_x centre_y} $centres {
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 0]} {
                dict set nearest $key [list $distance [expr {$x + [$core xMin]}] [expr {$y + [$core yMin]}]]
            }
        }
    }
    if {$logic == 0} {
        error "spares: no placed logic cell"
    }

    # Choose the targets, west to east
    set targets {}
    set control_tiles 0
    set quarters 0
    foreach tile [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $nearest]]] {
        if {[llength $tile] != 2} {
            continue
        }
        set count [dict get $cells $tile]
        set control_count [expr {[dict exists $control $tile] ? [dict get $control $tile] : 0}]
        if {$control_count == 0 || $control_count < $control_share * $count} {
            lappend targets [concat [lrange [dict get $nearest $tile] 1 2] $count]
            continue
        }
        incr control_tiles
        foreach {quarter_x quarter_y} {0 0 1 0 0 1 1 1} {
            set quarter [concat $tile $quarter_x $quarter_y]
            if {[dict exists $nearest $quarter]} {
                incr quarters
                lappend targets [concat [lrange [dict get $nearest $quarter] 1 2] [dict get $cells $quarter]]
            }
        }
    }

    # Give each cluster one of each kind, and the busiest ones the rest
    set base_kinds [dict keys $kinds]
    set clusters [llength $targets]
    set wanted [expr {round($share * $logic)}]
    set contents [lrepeat $clusters $base_kinds]
    set counts {}
    foreach target $targets {
        lappend counts [lindex $target 2]
    }
    set busiest [lsort -integer -decreasing -indices $counts]
    set extra_kinds {nand2 nor2 inv buf aoi21 oai21}
    for {set number 0} {$number < $wanted - $clusters * [llength $base_kinds]} {incr number} {
        set cluster [lindex $busiest [expr {$number % $clusters}]]
        lset contents $cluster [linsert [lindex $contents $cluster] 0 \
            [lindex $extra_kinds [expr {$number % [llength $extra_kinds]}]]]
    }

    # Hold every old instance where it is. An unplaced one would be locked at
    # its stale origin, so place the spares before new cells or after they are legal.
    set old_status [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            error "spares: [$inst getName] is not placed"
        }
        dict set old_status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }

    # Make each cluster in a line around its target, its inputs on its own tie.
    # The flops' clock, data, scan input and scan enable are tied low as well.
    set made [dict create]
    set spares {}
    set cluster 0
    foreach target $targets cluster_kinds $contents {
        lassign $target target_x target_y
        set tie [odb::dbInst_create $block [dict get $masters tie] spare_tie_$cluster]
        set net [odb::dbNet_create $block spare_tie_net_$cluster]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        set members [list $tie]
        foreach kind $cluster_kinds {
            set index [expr {[dict exists $made $kind] ? [dict get $made $kind] : 0}]
            set inst [odb::dbInst_create $block [dict get $masters $kind] spare_${kind}_$index]
            dict set made $kind [expr {$index + 1}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            lappend members $inst
        }
        set width 0
        foreach inst $members {
            incr width [[$inst getMaster] getWidth]
        }
        set x [expr {$target_x - $width / 2}]
        foreach inst $members {
            $inst setLocation $x [expr {$target_y - $row_height / 2}]
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
            lappend spares [list $inst $target_x $target_y]
        }
        incr cluster
    }

    # Legalize the spares alone, then free the old instances again
    detailed_placement
    dict for {inst status} $old_status {
        $inst setPlacementStatus $status
    }

    # Check that each spare stands on a row, clear of the SRAMs and their halos
    set moved 0
    foreach spare $spares {
        lassign $spare inst target_x target_y
        set box [$inst getBBox]
        set found 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
                    && [$box yMin] == [$row_box yMin]} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "spares: [$inst getName] lies on no row"
        }
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $target_x,
                                  ([$box yMin] + [$box yMax]) / 2 - $target_y)}]
        set moved [expr {max($moved, $distance)}]
    }

    # Protect the gates and ties. The flops stay free, because a flop under
    # dont_touch stopped the clock tree builder.
    foreach spare $spares {
        set inst [lindex $spare 0]
        if {[[$inst getMaster] getName] ne [[dict get $masters sdfh] getName]} {
            $inst setDoNotTouch 1
        }
    }
    connect_supplies

    # Report the spares
    log_step [format "spares: %d placed logic cells, %d spares wanted, %d made" \
        $logic $wanted [expr {[llength $spares] - $clusters}]]
    log_step [format "spares: %d clusters on tiles of %.3f x %.3f um (%d x %d), %d of them in quarters of %d tiles over control logic" \
        $clusters [microns $tile_width] [microns $tile_height] $columns $tile_rows $quarters $control_tiles]
    foreach kind $base_kinds {
        log_step [format "spares: %-6s %-22s %4d" $kind [[dict get $masters $kind] getName] [dict get $made $kind]]
    }
    log_step [format "spares: %-6s %-22s %4d, all inputs tied low" tie [[dict get $masters tie] getName] $clusters]
    log_step [format "spares: farthest cell %.2f um from its cluster's target" [microns $moved]]
    return $clusters
}
