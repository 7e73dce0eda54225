# One XOR of the context parity tree, in the cone of ctx_error_pulse,
# turned into an XNOR: the cone proof must fail on that register.
s/^ XOR2x2_ASAP7_75t_R _085579_ (/ XNOR2x2_ASAP7_75t_R _085579_ (/
