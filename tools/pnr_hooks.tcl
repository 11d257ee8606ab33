# Commands of the place-and-route tool that the layout scripts reach through a procedure, so that
# flow/ keeps to OpenROAD's commands

# length limit on one net for the global router, in um
proc limit_net_length {net length} {
    set_net_routing -max_length $length $net
}
