read_db $::env(NETLIST_ODB)

# An instance that has a net's name is illegal Verilog, and Icarus stops on it. Such instances are renamed in
# this session only, and listed, since the database itself is left as it is.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename "${name}_instance"
        puts "renamed instance $name, which has the name of a net"
    }
}

write_verilog $::env(NETLIST_VERILOG)
