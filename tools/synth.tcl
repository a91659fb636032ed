# Corbina-PME synthesis with gatesyn

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# read the SS cells, LVT first, then the memories
# The first library sets the units (ps, fF), so the memory views in ns and pF come last.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_ SIMPLE_ AO_ OA_ SEQ_} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# read the layers and cell outlines for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef

# bar cells the layout can't use
# DFFHQx4 has no scan twin, and scan cells come only from the scan swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# Rate SLVT as 30% larger than its LVT twin, which keeps it to the paths that need it.
set_layout_estimate -figures {leak_price 0.3}

# keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n s_axil_aresetn}

# group cells by unit for the reports; logic still moves across the borders
# Wrappers under 100 gates stay flat, so that the clock gate's pin keeps the name the constraints use.
set_keep_hierarchy -all -across -min_size 100

# read the design
read_rtl -top pme {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# keep the clock gates, including one that is always enabled
set_dont_touch [get_cells -hierarchical *u_icg]

# synthesize
synthesize -stages $out_dir/stages

# write the netlist and reports
write_netlist -flat -paths $out_dir/pme.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
