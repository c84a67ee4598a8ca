# ==============================================================================
# picture_eco.tcl    Cells that a functional ECO added
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/final.def
set block [ord::get_db_block]

set picture_dir [setting PICTURE_DIR $build_dir/pictures]
set base_def    [setting ECO_BASE_DEF build/pifo/final.def]
file mkdir $picture_dir

# Instances of the base, from its DEF
set base_names [dict create]
set in_components 0
set channel [open $base_def]
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)} $line -> name]} {
        dict set base_names $name 1
    }
}
close $channel
if {[dict size $base_names] == 0} {
    error "no components read from $base_def"
}

set added {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {![dict exists $base_names [$inst getName]]} {
        lappend added $inst
    }
}
puts "[llength $added] cells not in $base_def"

proc draw_added {} {
    global added picture_dir
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Blockages/Placement" visible false
    gui::set_display_controls "Shape Types/Routing/Segments" visible false
    gui::set_display_controls "Shape Types/Routing/Vias" visible false
    gui::set_display_controls "Nets/*" visible false
    foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Layers/M1" color "#90909030"
    foreach inst $added {
        gui::highlight_inst [$inst getName] 0
    }
    gui::fit
    save_image -width 760 $picture_dir/eco_cells.png
}

gui::show draw_added false
