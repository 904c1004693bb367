# Netlist from a placed or routed DEF

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_256x256.lef
read_def $::env(SCAN_DEF)

# Report nets named like a port but not on it, which the netlist would merge with the port
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set namesake [$block findNet $name]
    if {$namesake eq "NULL" || $namesake eq [$bterm getNet]} {
        continue
    }
    set pins [lmap iterm [$namesake getITerms] {
        format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    puts "write_netlist: net $name is not on port $name (the port is on net [[$bterm getNet] getName]), it connects [join $pins {, }]"
}

write_verilog $::env(SCAN_NETLIST)
