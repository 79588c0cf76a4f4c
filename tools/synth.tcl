# Synthesis of one level
#
# gatesyn tools/synth.tcl level=NAME files=LIST sdc=FILE out=DIR threads=N
#                         [netlist=FILE] [blackbox=MODULE] [macro_lib=LIB] [stages=DIR]

# Read the words of the command line
array set arg {netlist "" blackbox "" macro_lib "" stages ""}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set arg($key) $value
}
foreach key {level files sdc out threads} {
    if {![info exists arg($key)]} {
        error "synth.tcl: $key= is missing"
    }
}
set level $arg(level)
set out $arg(out)
file mkdir $out
if {$arg(netlist) eq ""} {
    set arg(netlist) $out/$level.v
}
puts "synth: $level into $out with $arg(threads) threads"

set_thread_count $arg(threads)

# Libraries: LVT first for flops, clock gates and ties, SLVT logic beside it, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram7_256x256.lib
if {$arg(macro_lib) ne ""} {
    read_liberty $arg(macro_lib)
}

# Wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# Bar cells the platform bars, and every flop without a scan twin (SDFHx1 to x4 replace
# DFFHQNx1 to x3 after placement); only the instantiated ICGx1 gates clocks.
# FAx1 is barred too: used as a three-input XOR in the GF(64) and syndrome logic, its weak
# sum output cost the placed engine 170 ps on its worst path.
set_dont_use {FAx1_* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
              ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*}

# Rebuild XOR networks and long chains written link by link (the CRC and GF(64) arithmetic)
set_design_rules -rebuild {parities chains}

# Keep every register of the RTL, with its polarity, so the netlist pairs with it by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set sources {}
set list [open $arg(files)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list
puts "synth: [llength $sources] source files"
if {$arg(blackbox) ne ""} {
    read_rtl -top $level -ignore_assertions -blackbox $arg(blackbox) $sources
} else {
    read_rtl -top $level -ignore_assertions $sources
}

# Constraints, in the functional mode
read_sdc -read_dir /opt/signoff $arg(sdc)

# Time ports from the registers' clock edge, as the port budgets count from the mean clock
# arrival there once the tree is built, not from the clock's source
set_clock_latency 0 [all_clocks]

# Leave room for what placement and routing lose: 5% of derate over sign-off's
set_timing_derate -late 1.10 -cell_delay

# Build
if {$arg(stages) ne ""} {
    synthesize -effort high -stages $arg(stages)
} else {
    synthesize -effort high
}

# Netlist and reports
write_netlist $arg(netlist)
report_results > $out/$level.results.txt
report_cell_usage > $out/$level.cell_usage.txt
report_checks -path_count 20 > $out/$level.paths.txt
report_estimate -path_count 4 > $out/$level.estimate.txt
report_check_types > $out/$level.electrical.txt

# Count cells by kind and threshold voltage
set total 0
set boxes 0
set macros 0
set buffers 0
set ties 0
set registers 0
set slvt 0
array set flops {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$arg(blackbox) ne "" && $master eq $arg(blackbox)} {
        incr boxes
        continue
    }
    if {[string match fakeram* $master]} {
        incr macros
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[string match BUF* $master]} {
        incr buffers
    }
    if {[string match TIE* $master]} {
        incr ties
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr registers
        incr flops($master)
    }
}
set summary [open $out/$level.summary w]
puts $summary "level $level"
puts $summary "cells $total"
puts $summary "logic_cells [expr {$total - $buffers - $ties}]"
puts $summary "registers $registers"
puts $summary "macros $macros"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.4f" [expr {$total ? double($slvt) / $total : 0.0}]]
foreach master [lsort [array names flops]] {
    puts $summary "flop $master $flops($master)"
}
if {$arg(blackbox) ne ""} {
    puts $summary "boxes $arg(blackbox) $boxes"
}
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
puts "synth: $total cells, $slvt SLVT, worst slack [format %.1f [worst_slack -max]] ps"
