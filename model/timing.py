# core_clk edges

LATENCY = {
    "WAKE": 8,                # prach_valid sampled high while stopped, to prach_ready high
    "FRAME": 256,             # roots start on wake + FRAME * i
    "ROOT_CYCLES": 512,       # engines busy per root, two passes of 256
    "C_IN": 6,                # last beat accepted, to the first edge a root of the occasion can start
    "C_FREE": 517,            # last root start, to the first edge a beat can be accepted into its copy
    "C_ROOT": 810,            # root start, to its combined noise sum at the divider
    "C_DIV": 27,              # combined noise sum, to weight ready
    "C_DRAIN_LANE": 258,      # drain start, to its last lane read (root g+4 may start then)
    "C_DRAIN": 273,           # drain start, to its last accumulator write
    "SEARCH_PUSH": 7,         # search step, to the FIFO push of the beat it closes
    "SEARCH_ROOT_CYCLES": 129,  # 128 lag-pair reads and one step to close the last zone
    "SEARCH_NEXT_JOB": 8,     # step after the last read, to the first edge the next job can start
    "CLOSING": 5,             # edges after a last beat in which the occasion is still closing
    "JOBS_WAITING": 8,        # prach_ready low while more jobs wait
    "ENDS_WAITING": 1,        # prach_ready low while more rejected last occasions wait
    "REPORT_LOAD": 1,         # FIFO push, to the earliest load of the report port register (not stated)
    "C_REJECT_END": 6,        # accept that rejects a last occasion, to the first edge its search can start
}
