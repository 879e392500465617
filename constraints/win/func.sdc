# Mode func, the winning set's compare

# The first peaks settle at least three cycles before a normal result packet loads packet_win, and
# the window count holds from the search's configuration until the packet has been taken, so the
# compare has two cycles. The testbench's win check asserts that none of them changes in the cycle
# before a normal load; an aborted packet loads 0 whatever the compare gives. Of the peak
# registers, only the first peaks' power reaches packet_win.
set win_operands [get_cells {u_dump.peaks* u_stream_port.cfg_windows*}]
set win_result [get_pins {u_dump.packet_win$*/D}]
set_multicycle_path 2 -setup -from $win_operands -to $win_result
set_multicycle_path 1 -hold -from $win_operands -to $win_result
