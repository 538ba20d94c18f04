# ------------------------------------------------------------------
# clock_arrival.tcl
# Clock arrivals and tree walk on a linked design
# ------------------------------------------------------------------

# {transition early late} in ps for the rising source edge of the clock,
# or {} where it does not arrive. A pin behind an odd number of
# inversions carries that edge as a fall.
proc flat_clock_arrival {pin clock} {
    # arrivals exist only after a full search
    if {![info exists ::flat_searched]} {
        worst_slack -max
        set ::flat_searched 1
    }
    set clock_name [get_name $clock]
    set edge_time  [$clock time rise]
    set found {}
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
                    if {$name ne $clock_name} continue
                    set time [expr {([$path arrival] - $edge_time) * 1e12}]
                    if {![dict exists $found $transition $side]} {
                        dict set found $transition $side $time
                    } else {
                        dict set found $transition $side \
                            [tcl::mathfunc::$side $time [dict get $found $transition $side]]
                    }
                }
                $paths finish
            }
        }
    }
    foreach transition {rise fall} {
        if {[dict exists $found $transition min] && [dict exists $found $transition max]} {
            return [list $transition [dict get $found $transition min] [dict get $found $transition max]]
        }
    }
    return {}
}

# Edge that launches data at a register or macro clock pin, or "" for
# a pin that launches nothing.
proc flat_active_edge {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "Reg Clk to Q"} {
                $edges finish
                return [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
    }
    return ""
}

# 1 for a register whose output is itself a clock, as a divider's is
proc flat_drives_clock {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "Reg Clk to Q" && [sta::is_clock [$edge to_pin]]} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

# {pin parent} pairs of the clock network below the source, parents
# first. Buffers, inverters and clock gates are passed; a register or
# macro clock pin ends a branch.
proc flat_clock_tree {source} {
    set order [list [list $source ""]]
    set queue [list $source]
    set seen([get_full_name $source]) ""
    while {[llength $queue]} {
        set queue_next {}
        foreach pin $queue {
            foreach vertex [$pin vertices] {
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    set edge [$edges next]
                    set role [$edge role]
                    if {$role ne "wire" && $role ne "combinational"} continue
                    set child [$edge to_pin]
                    if {$role eq "combinational" && ![sta::is_clock $child]} continue
                    set name [get_full_name $child]
                    set parent_name [get_full_name $pin]
                    if {[info exists seen($name)]} {
                        # one arc for each transition between the same pins
                        if {$seen($name) eq $parent_name} continue
                        error "clock network reconverges at $name"
                    }
                    set seen($name) $parent_name
                    lappend order [list $child $pin]
                    lappend queue_next $child
                }
                $edges finish
            }
        }
        set queue $queue_next
    }
    return $order
}
