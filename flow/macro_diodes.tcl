# Antenna diodes at the macros' edges. The SRAMs' abstracts hold their input gates' area but not the wire and
# gates inside them, and the router's check counts a driver's diffusion as soon as any layer joins it, so a net
# that reaches an SRAM input, or leaves an SRAM output for a gate, can break the kit's antenna ratio in the GDS
# while check_antennas passes. Every SRAM input, and every cell input that an SRAM output drives, gets an
# sg13g2_antennanp of its own beside it: in the first row outside the halo for an SRAM pin, at the cell for a
# gate. The diode's wire to the pin is short, so the router joins it on a low layer.
#
# ::dce_macro_diodes adds the diodes that are missing, legalises them with every other cell fixed in place, and
# stops the flow if one lands out of reach of its pin: DCE_DIODE_REACH um from a gate's pin, DCE_DIODE_MACRO_REACH
# um beyond the halo from an SRAM pin. A pin already has its diode when one on the same net that no other pin has
# taken lies within that reach, so the procedure can run again after a repair that splits a net. It returns the
# number of diodes added.

proc ::dce_diode_targets {block diode_master} {
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
            switch [[$iterm getMTerm] getIoType] {
                INPUT {
                    lappend targets [list $iterm macro]
                }
                OUTPUT {
                    foreach load [$net getITerms] {
                        set master [[$load getInst] getMaster]
                        if {[$master isBlock] || $master eq $diode_master} continue
                        if {[[$load getMTerm] getIoType] eq "INPUT"} {
                            lappend targets [list $load gate]
                        }
                    }
                }
            }
        }
    }
    return $targets
}

proc ::dce_pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# how far a pin's diode may lie from it, in database units
proc ::dce_diode_reach {kind dbu} {
    if {$kind eq "macro"} {
        return [expr {round(($::env(DCE_HALO) + $::env(DCE_DIODE_MACRO_REACH)) * $dbu)}]
    }
    return [expr {round($::env(DCE_DIODE_REACH) * $dbu)}]
}

proc ::dce_distance {iterm other} {
    lassign [::dce_pin_center $iterm] x y
    lassign [::dce_pin_center $other] dx dy
    return [expr {abs($dx - $x) + abs($dy - $y)}]
}

# the nearest diode on the pin's net that no other pin has taken, if it lies within reach; {} otherwise. With
# own set, only a diode named after the pin counts.
proc ::dce_free_diode {iterm diode_master claimed reach own} {
    set base [::dce_diode_base $iterm]
    set best {}
    foreach other [[$iterm getNet] getITerms] {
        set diode [$other getInst]
        if {[$diode getMaster] ne $diode_master || [dict exists $claimed [$diode getName]]} continue
        if {$own && ![regexp "^${base}(_\\d+)?\$" [$diode getName]]} continue
        set distance [::dce_distance $iterm $other]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $diode $distance]
        }
    }
    return [lindex $best 0]
}

# a name from the pin's instance and terminal, made unique
proc ::dce_diode_base {iterm} {
    return [regsub -all {[^A-Za-z0-9_]} "diode_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
}
proc ::dce_diode_name {block iterm} {
    set base [::dce_diode_base $iterm]
    set name $base
    set suffix 1
    while {[$block findInst $name] ne "NULL"} {
        set name ${base}_[incr suffix]
    }
    return $name
}

proc ::dce_macro_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(DCE_HALO) * $dbu)}]
    set diode_master [[ord::get_db] findMaster $::env(DCE_DIODE_CELL)]
    if {$diode_master eq "NULL"} {
        utl::error FLW 960 "no master $::env(DCE_DIODE_CELL)"
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set targets [::dce_diode_targets $block $diode_master]

    # each pin keeps the diode named after it, then takes another free one in reach, or gets a new one
    set claimed {}
    set missing {}
    foreach own {1 0} {
        foreach target $targets {
            lassign $target iterm kind
            if {!$own && ![dict exists $missing $target]} continue
            set diode [::dce_free_diode $iterm $diode_master $claimed [::dce_diode_reach $kind $dbu] $own]
            if {$diode ne ""} {
                dict set claimed [$diode getName] 1
                dict unset missing $target
            } elseif {$own} {
                dict set missing $target 1
            }
        }
    }
    set added {}
    set kinds {macro 0 gate 0}
    foreach target $targets {
        lassign $target iterm kind
        dict incr kinds $kind
        if {![dict exists $missing $target]} continue
        lassign [::dce_pin_center $iterm] x y
        if {$kind eq "macro"} {
            # across the halo from the macro edge that the pin lies on
            set box [[$iterm getInst] getBBox]
            set edges [list \
                [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $halo - $row_height}]] \
                [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $halo}]] \
                [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo - [$diode_master getWidth]}] $y] \
                [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo}] $y]]
            set best {}
            foreach {distance place} $edges {
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $place]
                }
            }
            lassign [lindex $best 1] x y
        } else {
            set x [expr {$x - [$diode_master getWidth] / 2}]
            set y [expr {$y - $row_height / 2}]
        }
        set diode [odb::dbInst_create $block $diode_master [::dce_diode_name $block $iterm]]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        dict set claimed [$diode getName] 1
        lappend added [list $diode $iterm $kind]
    }
    if {[llength $added] == 0} {
        utl::info FLW 961 "[dict get $kinds macro] macro inputs and [dict get $kinds gate] gates behind macro outputs have their diodes"
        return 0
    }
    global_connect

    # only the new diodes move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getMaster] ne $diode_master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach entry $added {
        [lindex $entry 0] setPlacementStatus PLACED
    }
    set legal [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$legal != 0} {
        utl::error FLW 962 "diodes not legalised: $message"
    }

    # every new diode beside its pin
    set far 0
    set worst {macro 0 gate 0}
    foreach entry $added {
        lassign $entry diode iterm kind
        set distance [::dce_distance $iterm [$diode findITerm A]]
        if {$distance > [dict get $worst $kind]} {
            dict set worst $kind $distance
        }
        if {$distance > [::dce_diode_reach $kind $dbu]} {
            utl::warn FLW 963 [format "diode %s lies %.1f um from %s/%s" [$diode getName] \
                [expr {$distance / double($dbu)}] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            incr far
        }
    }
    utl::info FLW 964 [format "%d diodes added for %d macro inputs and %d gates behind macro outputs;\
        farthest %.1f um from a macro pin, %.1f um from a gate" [llength $added] [dict get $kinds macro] \
        [dict get $kinds gate] [expr {[dict get $worst macro] / double($dbu)}] \
        [expr {[dict get $worst gate] / double($dbu)}]]
    if {$far > 0} {
        utl::error FLW 965 "$far diodes out of reach of their pins (DCE_DIODE_REACH, DCE_DIODE_MACRO_REACH)"
    }
    return [llength $added]
}
