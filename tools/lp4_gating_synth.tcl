array set arg $argv
set out $arg(out)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set_thread_count 2

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# registers as written, for the register-by-register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top mre -parameter LANES=4 -ignore_assertions {*}[lsort [glob $arg(rtl)/*.sv]]

set kept [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*"]
if {[llength $kept]} { set_dont_touch $kept }

synthesize -stages $out/stages
write_netlist $out/mre.v
