# memory clock wires on M6 and M7, from the buffer at the nearest row to the pin
foreach net $memory_nets {
    set_net_routing -layers M6-M7 [get_nets $net]
}
