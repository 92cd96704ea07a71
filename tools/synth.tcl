# ============================================================================
# synth.tcl
# gatesyn synthesis of payload_verifier
# ============================================================================
#
# gatesyn tools/synth.tcl PLATFORM_DIR OUT_DIR XBAR_BYTES DONT_USE_LIST SDC RTL_FILES...

lassign $argv platform_dir out_dir xbar_bytes dont_use_list sdc_file
set rtl_files [lrange $argv 5 end]
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first: it sets the units, and the three flavors are mixed.
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_*.lef]
}

# Yield rules, and DFFHQx4 as a flow choice: it has no scan twin.
set channel [open $dont_use_list r]
set dont_use [split [string trim [read $channel]] "\n"]
close $channel
lappend dont_use DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_SL
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count 8
set_flatten_separator .
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set include_options {}
if {[info exists ::env(SYNTH_INCLUDE_DIRS)]} {
    foreach folder $::env(SYNTH_INCLUDE_DIRS) {
        lappend include_options -include $folder
    }
}
read_rtl -top payload_verifier -parameter XBAR_BYTES=$xbar_bytes -ignore_assertions {*}$include_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# At the default price on leaky twins, arithmetic-heavy logic can take
# more SLVT than the 25% cap allows. 0.15 keeps synthesis near 20%,
# leaving room for repair.
set_layout_estimate -figures {leak_price 0.15}

synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_register_record -flat     $out_dir/registers.tsv
write_netlist -flat -paths      $out_dir/payload_verifier.v

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# Flat names begin with the path of their unit and block, as in
# u_datapath.u_crc.xxx.
set channel [open $out_dir/payload_verifier.v r]
set units [dict create]
set blocks [dict create]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\?\S+)\s+\($} $line -> master instance]} {
        continue
    }
    set path [split [string trimleft $instance \\] .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    set block [expr {[llength $path] > 2 ? [lindex $path 1] : "-"}]
    dict incr units $unit
    dict incr blocks [list $unit $block]
}
close $channel

set report [open $out_dir/units.rpt w]
puts $report [format "%-24s %-24s %8s" unit block cells]
set total 0
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %-24s %8d" $unit "" [dict get $units $unit]]
    incr total [dict get $units $unit]
    foreach key [lsort [dict keys $blocks]] {
        lassign $key owner block
        if {$owner eq $unit && [string match u_* $block] && [dict get $blocks $key] > 1} {
            puts $report [format "%-24s %-24s %8d" "" $block [dict get $blocks $key]]
        }
    }
}
puts $report [format "%-24s %-24s %8d" total "" $total]
close $report
