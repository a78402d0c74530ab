array set arg {hierarchy flat gating off gating_min_bits 2 gating_except {}}
array set arg $argv
set out $arg(out)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set_thread_count 8

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires as the router will see them
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
flow_source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# cell list
set channel [open $arg(banned)]
set banned [split [string trim [read $channel]] \n]
close $channel
set_dont_use $banned

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Release 1.2 only: clock gates with test enable inferred on load enables, on a switch that the
# release flow and the ECO stages never set. Groups narrower than the physical plan's minimum width
# keep their multiplexer, and the registers of the except file (one pattern a line, from the
# layout's clock-gating slack report) keep theirs too.
if {$arg(gating) eq "on"} {
    set except {}
    if {$arg(gating_except) ne ""} {
        set channel [open $arg(gating_except)]
        foreach line [split [read $channel] \n] {
            set line [string trim $line]
            if {$line ne "" && ![string match "#*" $line]} { lappend except $line }
        }
        close $channel
    }
    set options [list -cells sg13g2_slgcp_1 -min_bits $arg(gating_min_bits)]
    if {[llength $except]} { lappend options -except $except }
    set_clock_gating {*}$options
} elseif {$arg(gating) ne "off"} {
    error "gating is on or off, not $arg(gating)"
}

# modules are kept only to count cells by instance, and the netlist is built flat
if {$arg(hierarchy) eq "modules"} {
    set_keep_hierarchy -all -across
}

set parameters [expr {$arg(lanes) eq "" ? {} : [list -parameter LANES=$arg(lanes)]}]
read_rtl -top $arg(top) {*}$parameters -ignore_assertions {*}$arg(files)
read_sdc -read_dir /opt/signoff $arg(sdc)

# Port budgets count from the mean clock arrival at the registers, which the constraints can only
# name once the tree exists. A latency of 0 makes synthesis count them from the registers too.
set_clock_latency 0 [all_clocks]
# With gating, a latency above 0 makes synthesis count the tree behind each gate, so that an
# enable is judged against the gate's clock, which leads its registers by the gated branch.
if {$arg(gating) eq "on"} {
    set_clock_latency 0.001 [all_clocks]
}

# instantiated clock gates and clock muxes stay as written, also where an enable is constant
set kept [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*"]
if {[llength $kept]} { set_dont_touch $kept }

if {$arg(hierarchy) eq "modules"} {
    synthesize
} else {
    synthesize -stages $out/stages
    report_results > $out/results.txt
    report_cell_usage > $out/cell_usage.txt
    report_checks -path_count 20 > $out/paths.txt
    report_estimate -path_count 4 > $out/estimate.txt
    write_register_record $out/registers.tsv
    write_netlist $out/mre.v
}

# counts by instance, without buffers and ties as sign-off counts logic cells
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} { dict set flops [get_full_name $cell] 1 }
}
set totals {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set scopes [list total]
    if {$arg(hierarchy) eq "modules"} {
        set parts [lrange [split $name /] 0 end-1]
        for {set depth 1} {$depth <= min([llength $parts], 2)} {incr depth} {
            lappend scopes [join [lrange $parts 0 $depth-1] /]
        }
    }
    set kind logic
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[string match sg13g2_tie* $ref]} {
        set kind tie
    } elseif {[dict exists $flops $name]} {
        set kind flop
    } elseif {[string match sg13g2_slgcp* $ref]} {
        set kind gate
    }
    foreach scope $scopes {
        dict incr totals $scope,all
        dict incr totals $scope,$kind
        if {$kind ne "macro"} {
            set area [expr {[dict exists $totals $scope,area] ? [dict get $totals $scope,area] : 0.0}]
            dict set totals $scope,area [expr {$area + [get_property $cell area]}]
        }
    }
}

proc figure {totals scope kind} { expr {[dict exists $totals $scope,$kind] ? [dict get $totals $scope,$kind] : 0} }

set channel [open $out/counts.txt w]
set scopes [lsort -unique [lmap key [dict keys $totals] { lindex [split $key ,] 0 }]]
puts $channel [format "%-32s %8s %8s %8s %8s %8s %6s %10s" instance logic all buffers ties flops macros "area um2"]
foreach scope [concat total [lsearch -all -inline -not -exact $scopes total]] {
    set all [figure $totals $scope all]
    set logic [expr {$all - [figure $totals $scope buffer] - [figure $totals $scope tie]}]
    puts $channel [format "%-32s %8d %8d %8d %8d %8d %6d %10.0f" $scope $logic $all [figure $totals $scope buffer] \
        [figure $totals $scope tie] [figure $totals $scope flop] [figure $totals $scope macro] [figure $totals $scope area]]
}
puts $channel [format "worst setup slack, ideal clocks and fan-out wires: %.3f ns" [worst_slack -max]]
close $channel
