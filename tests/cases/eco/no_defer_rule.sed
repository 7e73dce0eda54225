# The deferral rule removed: a timer deferred far behind now keeps the low bits of its due tick
s/defer_late   = defer_blocks > 23'd1;/defer_late   = 1'b0;/
