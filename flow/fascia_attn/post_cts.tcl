# ------------------------------------------------------------------
# post_cts.tcl
# Clock balancing, then constraints again and repair
# ------------------------------------------------------------------
source flow/fascia_attn/clock_balance.tcl
source flow/common/post_cts.tcl
