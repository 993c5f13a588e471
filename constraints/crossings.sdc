set core_clock [get_clocks core_clk]

# Bound of the crossings that core_clk launches. The core's Gray read pointer can change every core
# cycle, so its bits must land within one core cycle less the difference of their launch clocks. The
# 1.2 GHz speed grade sets 700 ps before it reads the constraints (specification, 1.2 GHz speed
# grade, Crossings and synchronizers).
if {![info exists core_crossing_bound]} { set core_crossing_bound 800 }
set ring_clock [get_clocks ring_clk]

# lane FIFOs
foreach lane {0 1 2 3} {
    set fifo "u_lane\[$lane\].u_fifo"
    set lane_clock [get_clocks rx_fclk$lane]

    set core_synchronizers [get_cells [list $fifo.u_write_sync.stage1* $fifo.u_running_sync.stage1* \
        $fifo.u_overflow_sync.stage1*]]
    # Gray write pointer, lane running flag and overflow flag into the core's synchronizers.
    # Bounded so that no two pointer bits are in flight at once; hold is left to the synchronizer.
    set_max_delay 800 -ignore_clock_latency -from $lane_clock -to $core_synchronizers
    set_false_path -hold -from $lane_clock -to $core_synchronizers

    set lane_synchronizers [get_cells [list $fifo.u_read_sync.stage1* $fifo.u_ready_sync.stage1*]]
    # Gray read pointer and core ready flag into the lane's synchronizers, bounded as above.
    set_max_delay $core_crossing_bound -ignore_clock_latency -from $core_clock -to $lane_synchronizers
    set_false_path -hold -from $core_clock -to $lane_synchronizers

    set entries [get_cells "$fifo.entry\[*\].entry_word*"]
    # FIFO entries are read by the core only after their write pointer has crossed, and stay still
    # until the read pointer crosses back. The bound keeps the word ahead of its pointer.
    set_max_delay 800 -ignore_clock_latency -from $entries -to $core_clock
    set_false_path -hold -from $entries -to $core_clock

    set lane_reset [get_cells "u_lane\[$lane\].u_reset.*"]
    # The core reset asserts the lane's reset synchronizer asynchronously, and its release is
    # synchronized there.
    set_max_delay $core_crossing_bound -ignore_clock_latency -from [get_cells u_core_reset.reset_out*] -to $lane_reset
    set_false_path -hold -from [get_cells u_core_reset.reset_out*] -to $lane_reset
}

# register ring handshake
set ring_synchronizers [get_cells {u_ring.u_acknowledge_sync.stage1* u_ring.u_ready_sync.stage1*}]
# Acknowledge and core ready into the ring node's synchronizers.
set_max_delay $core_crossing_bound -ignore_clock_latency -from $core_clock -to $ring_synchronizers
set_false_path -hold -from $core_clock -to $ring_synchronizers

set core_synchronizers [get_cells {u_regs.u_request_sync.stage1* u_regs.u_ring_sync.stage1* \
    u_regs.u_reset_seen_sync.stage1*}]
# Request, ring ready and the node's core reset flag into the register file's synchronizers.
set_max_delay 800 -ignore_clock_latency -from $ring_clock -to $core_synchronizers
set_false_path -hold -from $ring_clock -to $core_synchronizers

set request [get_cells {u_ring.reg_write* u_ring.reg_address* u_ring.reg_write_data*}]
# The held request is stable from before the request rises until after the acknowledge is seen.
set_max_delay 800 -ignore_clock_latency -from $request -to $core_clock
set_false_path -hold -from $request -to $core_clock

set answer [get_cells {u_regs.reg_read_data* u_regs.reg_error*}]
# The answer is loaded with the acknowledge and is stable until the next request, which the node
# raises only after it has taken the answer. After a core reset the core side takes no request
# before the node has answered or dropped the one that it held.
set_max_delay $core_crossing_bound -ignore_clock_latency -from $answer -to $ring_clock
set_false_path -hold -from $answer -to $ring_clock
