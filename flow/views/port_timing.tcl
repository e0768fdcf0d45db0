suppress_message STA 1010

set port_groups {
    {fft inputs}        {fft0_valid fft0_first fft0_symbol[*] fft0_re[*] fft0_im[*]
                         fft1_valid fft1_first fft1_symbol[*] fft1_re[*] fft1_im[*]}
    {ready outputs}     {fft0_ready fft1_ready est_ready}
    {estimate inputs}   {est_valid est_last est_data[*]}
    {dm_ready}          {dm_ready}
    {demapper outputs}  {dm_valid dm_first dm_last dm_data[*]}
    {AHB inputs}        {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}
    {AHB outputs}       {hrdata[*] hreadyout hresp}
    {rst_n}             {rst_n}
    {scan_in, scan_en}  {scan_in[*] scan_en}
    {scan_out}          {scan_out[*]}
}

proc worst_slack {selections side} {
    set worst ""
    foreach selection $selections {
        set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

# worst setup and hold slack of each group, in ps
proc port_table {path label} {
    set out [open $path w]
    set seen {}
    foreach {group patterns} $::port_groups {
        set ports {}
        foreach pattern $patterns {
            set found [get_ports -quiet $pattern]
            if {![llength $found]} { error "port_timing: no port matches $pattern" }
            foreach port $found {
                set name [get_full_name $port]
                if {[dict exists $seen $name]} { error "port_timing: $name in [dict get $seen $name] and $group" }
                dict set seen $name $group
            }
            lappend ports {*}$found
        }
        set selections [list [list -from $ports] [list -to $ports]]
        puts $out [join [list $label $group [worst_slack $selections max] [worst_slack $selections min]] "\t"]
    }

    # paths through the block from port to port
    set selections [list [list -from [all_inputs -no_clocks] -to [all_outputs]]]
    puts $out [join [list $label {inputs to outputs} [worst_slack $selections max] [worst_slack $selections min]] "\t"]
    close $out
}

# worst setup and hold slack of each port, in ps to a hundredth
proc port_slacks {path} {
    set out [open $path w]
    foreach {side ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
        foreach port $ports {
            set figures {}
            foreach delay {max min} {
                set worst ""
                foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                lappend figures [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
            }
            puts $out [join [list [get_full_name $port] {*}$figures] "\t"]
        }
    }
    close $out
}

proc read_port_slacks {path} {
    set table {}
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] port setup hold
        dict set table $port [list $setup $hold]
    }
    close $file
    return $table
}

# a top of one kromeriz_pnc instance, its ports from the abstract's pins
proc model_top {path} {
    set master [[ord::get_db] findMaster kromeriz_pnc]
    if {$master eq "NULL"} {
        error "port_timing: the LEF holds no kromeriz_pnc"
    }
    set widths {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            set msb [expr {[dict exists $widths $base] ? [lindex [dict get $widths $base] 1] : 0}]
            dict set widths $base [list $direction [expr {max($bit, $msb)}]]
        } else {
            dict set widths $name [list $direction -1]
        }
    }
    set out [open $path w]
    puts $out "module kromeriz_pnc_top ([join [dict keys $widths] {, }]);"
    dict for {name figures} $widths {
        lassign $figures direction msb
        puts $out "  $direction [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$name;"
    }
    puts $out "  kromeriz_pnc u_pnc ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $path
    link_design kromeriz_pnc_top
}

proc read_port_table {path} {
    set table {}
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] label group setup hold
        dict set table $group [list $setup $hold]
    }
    close $file
    return $table
}

# drivers without parasitics, and those with only part of their net
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> none part]} {
        error "port_timing: no driver count in report_parasitic_annotation"
    }
    return [list $none $part]
}
