# expect timing
# The clock latency records of every session dropped
/^latency	/d
