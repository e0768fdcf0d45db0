proc scan_excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The scan master that replaces a plain flop, or "" if the flop stays.
proc scan_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
        return ""
    }
    if {[scan_excluded [$inst getName]]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    return $twin
}
