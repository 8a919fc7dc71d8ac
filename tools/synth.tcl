lassign $argv out_dir sdc_file top threads libraries
set rtl_files [lrange $argv 5 end]

set_thread_count $threads

# LIBRARIES

foreach library $libraries {
    read_liberty $library
}

# CELL CHOICE

# Flops must have a scan twin (DFFHQN to SDFH), since scan is swapped in after the floorplan.
# DFFASRHQNx1 stays free for the reset synchronizers, which are kept out of the chains.
# The platform also bars the fractional sizes for pin access, and the flow repairs with the same list.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHL* DLL* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# REGISTERS

# Registers keep the names and values of the RTL, constant and duplicate ones included, so that the
# sign-off register comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Where the RTL gives a known value behind an unknown select, the gates must give it too, so that
# a four-state simulation of the netlist out of reset matches the RTL.
set_design_rules -needed_arms

# Units keep their borders for naming only, so that the floorplan can find every cell by its prefix.
set_keep_hierarchy -across -all

# DESIGN

set defines {}
foreach name $::env(SYNTH_DEFINES) {
    lappend defines -define $name
}
read_rtl -top $top {*}$defines $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Paths between registers are built 5% longer than the constraints say, as margin for placement.
# Rewrites that the equivalence proof cannot follow are left out, because with the margin the
# slice ready logic was rebuilt into a form that stayed unproved after 13 minutes.
set_layout_estimate -figures {derate 0.05}

synthesize -provable -stages $out_dir/stages

# REPORTS AND NETLIST

report_results > $out_dir/results.txt
report_estimate -path_count 10 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/worst_ends.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
