suppress_message STA 1010

set port_groups {
    {fft inputs}        {fft0_valid fft0_first fft0_symbol* fft0_re* fft0_im* fft1_valid fft1_first fft1_symbol* fft1_re* fft1_im*}
    {ready outputs}     {fft0_ready fft1_ready est_ready}
    {estimate inputs}   {est_valid est_last est_data*}
    {dm_ready}          {dm_ready}
    {demapper outputs}  {dm_valid dm_first dm_last dm_data*}
    {AHB inputs}        {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}
    {AHB outputs}       {hrdata* hreadyout hresp}
    {rst_n}             {rst_n}
    {scan_in, scan_en}  {scan_in* scan_en}
    {scan_out}          {scan_out*}
}

proc worst_port_slack {ports side} {
    set worst ""
    foreach direction {-from -to} {
        set paths [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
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
    foreach {group patterns} $::port_groups {
        set ports [get_ports $patterns]
        set row [list $label $group [worst_port_slack $ports max] [worst_port_slack $ports min]]
        puts $out [join $row "\t"]
    }
    close $out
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
