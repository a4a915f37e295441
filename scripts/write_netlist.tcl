read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# a net named like an instance is illegal in Verilog, so this copy gives such nets a suffix
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "netlist: $renamed nets renamed apart from instances"

write_verilog $::env(NETLIST_OUT).[pid]
file rename -force $::env(NETLIST_OUT).[pid] $::env(NETLIST_OUT)
