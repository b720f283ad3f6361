# laypnr buffers nets over and into hardened blocks against crosstalk, which no sign-off limit asks
# for; at the top that took some 34,000 buffers on the routed estimates and filled the channels
set_signoff_parts -noise_cures 0
