# ------------------------------------------------------------------
# flat_load.tcl
# Flat netlists, parasitics and constraints, one corner
# ------------------------------------------------------------------

proc flat_setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc flat_input {path} {
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
        error "missing input: $path"
    }
    return $path
}

proc flat_loads {pin} {
    set loads {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} { lappend loads [get_full_name [$edge to_pin]] }
        }
        $edges finish
    }
    return $loads
}

proc flat_elapsed {} {
    return [expr {[clock seconds] - $::flat_start}]
}

set flat_start  [clock seconds]
set corner      [flat_setting FLAT_CORNER]
set top_module  [flat_setting FLAT_TOP]
set out_dir     [flat_setting FLAT_OUT]
file mkdir $out_dir

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# ASAP7 cells come first, so that the SDC is read in ps and fF.
foreach library [flat_setting FLAT_LIBS] {
    read_liberty [flat_input $library]
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------
foreach netlist [flat_setting FLAT_NETLISTS] {
    read_verilog [flat_input $netlist]
}
if {![link_design -no_black_boxes $top_module]} {
    error "link of $top_module failed"
}

# Every leaf must have a Liberty view, so that no block or macro drops
# out of the flat run as an empty box.
set unbound {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaf_count
    if {[[$cell cell] liberty_cell] eq "NULL"} {
        lappend unbound "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $unbound]} {
    error "cells without a Liberty view: [lrange $unbound 0 9]"
}

# block copies
set block_module    [expr {[info exists ::env(FLAT_BLOCK)] ? [string trim $::env(FLAT_BLOCK)] : ""}]
set block_instances [expr {$block_module eq "" ? {} : [flat_setting FLAT_BLOCK_INSTANCES]}]
foreach instance $block_instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $block_module} {
        error "$instance is not a copy of $block_module"
    }
    if {![get_property $cell is_hierarchical]} {
        error "$instance is bound to a Liberty view, not to the $block_module netlist"
    }
}
puts [format "flat: %s linked, %d leaf cells, %d copies of %s (%d s)" \
    $top_module $leaf_count \
    [llength $block_instances] $block_module [flat_elapsed]]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# FLAT_TOP_PARASITICS=none leaves the top's own nets without SPEF, for a
# trial on a placed top only.
set top_parasitics [flat_setting FLAT_TOP_PARASITICS]
set top_annotated  [expr {$top_parasitics ne "none"}]
if {$top_annotated} {
    read_spef [flat_input $top_parasitics/$corner.spef]
}
if {[llength $block_instances]} {
    set block_spef [flat_input [flat_setting FLAT_BLOCK_PARASITICS]/$corner.spef]
    foreach instance $block_instances {
        read_spef -path $instance $block_spef
    }
}
puts "flat: parasitics read ([flat_elapsed] s)"

# Dummy loads left by clock tree synthesis drive nothing and carry no
# extracted net. Any other unannotated driver is a fault.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set skipped_top 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set inside ""
    foreach instance $block_instances {
        if {[string first "$instance/" $name] == 0} { set inside $instance }
    }
    if {!$top_annotated && $inside eq ""} {
        incr skipped_top
        continue
    }
    if {[catch {sta::get_port_pin_error pin $name} pin]} {
        lappend unannotated $name
        continue
    }
    set loads [flat_loads $pin]
    if {![llength $loads]} continue

    # without top parasitics, nets that leave a block stay unannotated
    if {!$top_annotated} {
        set crossing 0
        foreach load $loads {
            if {[string first "$inside/" $load] != 0} { set crossing 1 }
        }
        if {$crossing} {
            incr skipped_top
            continue
        }
    }
    lappend unannotated $name
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> driver_count]} {
    error "report_parasitic_annotation gave no count"
}
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers without parasitics, for example [lrange $unannotated 0 4]"
}
if {!$top_annotated} {
    puts "flat: TRIAL without top parasitics, $skipped_top top drivers unannotated"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# As in sign-off: the mode's case analysis on, and port delays counted
# from the mean arrival on the built tree.
set ::env(SIGNOFF_MODE) [flat_setting FLAT_MODE]
set ::clock_tree_built 1
read_sdc [flat_input [flat_setting FLAT_SDC]]
set_propagated_clock [all_clocks]

# additions for self-tests only
if {[info exists ::env(FLAT_EXTRA_SDC)] && [string trim $::env(FLAT_EXTRA_SDC)] ne ""} {
    read_sdc [flat_input [string trim $::env(FLAT_EXTRA_SDC)]]
}
puts "flat: constraints read ([flat_elapsed] s)"
