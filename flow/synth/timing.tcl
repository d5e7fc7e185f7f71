set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(SYNTH_LIB_DIR)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, no wires
foreach lib [list \
        $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
        $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
        $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
        $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
        $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
        $nldm/fakeram7_64x256.lib \
        $nldm/fakeram7_256x32.lib] {
    read_liberty $lib
}
read_verilog $out/$top.v
link_design $top

# A unit synthesized alone gets its clock and nothing else, which is
# enough to time its register-to-register stages.
set period_ps [expr {[info exists ::env(SYNTH_PERIOD_PS)] ? $::env(SYNTH_PERIOD_PS) : 1000}]
if {$top eq "npd"} {
    read_sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
} else {
    create_clock -name clk_core -period $period_ps [get_ports clk]
    set_clock_uncertainty -setup 30 [get_clocks clk_core]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}

set report $out/timing.txt
report_wns > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] \
    -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format summary >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] \
    -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
check_setup -verbose >> $report

# worst register endpoint of each unit
set units {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set unit [expr {[string match {*.*} $name] ? [lindex [split $name .] 0] : "top"}]
    dict lappend units $unit $cell
}
set table [open $out/units.txt w]
puts $table [format "%-14s %9s %9s  %s" unit arrival slack "startpoint -> endpoint"]
foreach unit [lsort [dict keys $units]] {
    set pins [get_pins -of_objects [dict get $units $unit] -filter "direction==input"]
    set path_end [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    if {$path_end eq ""} {
        continue
    }
    set start [[[$path_end path] start_path] pin]
    puts $table [format "%-14s %9.1f %9.1f  %s -> %s" $unit \
        [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end slack]] \
        [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $table
