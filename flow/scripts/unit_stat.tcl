# Cell count and area per unit: the design is mapped once more with its
# hierarchy kept, on LVT cells only, so figures are close to, not equal to,
# those of the flat netlist.
yosys -import
set libs [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
read_liberty -overwrite -lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_slang -D SYNTHESIS --keep-hierarchy --top kromeriz_pnc {*}$::env(UNIT_FILES) \
    --blackboxed-module fakeram7_2048x39 --blackboxed-module fakeram_256x64 \
    --blackboxed-module ICGx2_ASAP7_75t_L
synth -top kromeriz_pnc -run :fine
synth -top kromeriz_pnc -run fine: -noabc
set seq [lsearch -inline $libs *SEQ*]
dfflibmap -liberty $seq -dont_use DFFHQx4* -dont_use *xp*
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
abc -fast {*}$liberty_args -dont_use *x1p* -dont_use *xp*
opt_clean
tee -o $::env(UNIT_REPORT) stat {*}$liberty_args
