# mou synthesis

lassign $argv out_dir file_list sdc threads
if {$sdc eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC \[THREADS\]"
    exit 2
}
if {$threads eq ""} { set threads 8 }
set_thread_count $threads
file mkdir $out_dir

# Libraries at SS, every Vt, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_32x46.lef

# Keep flops to those with a scan twin, and leave clock gates, latches and scan flops out of mapping.
# The weak xp and x1p sizes are barred as in the platform, since they crowd the pins.
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers pair by name and polarity with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources and defines named in the file list
set sources {}
set includes {}
set defines {}
set list_dir [file dirname $file_list]
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} continue
    if {[regexp {^\+incdir\+(.*?)\+?$} $line -> dir]} { lappend includes -include $dir; continue }
    if {[regexp {^-I\s*(.*)$} $line -> dir]} { lappend includes -include $dir; continue }
    if {[regexp {^\+define\+(.*?)\+?$} $line -> items]} {
        foreach item [split $items +] { lappend defines -define $item }
        continue
    }
    if {![file exists $line] && [file exists [file join $list_dir $line]]} { set line [file join $list_dir $line] }
    lappend sources $line
}
close $channel
read_rtl -top mou {*}$includes {*}$defines {*}$sources
link_design mou

# The array size picks the data macro: sixteen of 256x64 for 32 KB, of 256x128 for 64 KB
set array_kb 32
foreach {flag item} $defines { regexp {^MOU_ARRAY_KB=(\d+)$} $item -> array_kb }
set data_macro [dict get {32 fakeram_256x64 64 fakeram_256x128} $array_kb]
puts "synth: $array_kb KB array of $data_macro"

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Case analysis on scan_mode cuts only its own pin here, so the raw resets would be timed through the
# synchronizers' bypass into every register. Drop their bound for synthesis; layout times them as written.
set_false_path -from [get_ports {rst_n presetn}]

# Keep the clock gates that the RTL places
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates held"
if {[llength $gates]} { set_dont_touch $gates }

# Build, and stop before writing if the array is not the one the file list asks for
synthesize -stages $out_dir/stages
set data_macros [llength [get_cells -hierarchical -filter "ref_name == $data_macro"]]
if {$data_macros != 16} {
    puts stderr "synth: FAIL, the netlist holds $data_macros $data_macro macros, not 16"
    exit 1
}
puts "synth: $data_macros $data_macro macros"
write_netlist $out_dir/mou.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
puts "synth: netlist in $out_dir/mou.v"
