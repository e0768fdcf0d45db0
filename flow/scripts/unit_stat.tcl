yosys -import

foreach lib $::env(LIB_FILES) {
    read_liberty -lib $lib
}
read_verilog -defer $::env(UNIT_NETLIST)
hierarchy -top $::env(DESIGN_NAME)

# standard cells only, so the macros add no area
set liberty_args {}
foreach lib $::env(LIB_FILES) {
    if {![string match *fakeram* [file tail $lib]]} {
        lappend liberty_args -liberty $lib
    }
}
tee -q -o $::env(UNIT_JSON) stat -json {*}$liberty_args
