# REPAIR
# The layout tool also buffers nets that run over hardened blocks, and sharpens
# their edges, against crosstalk that no limit of the specification asks for.
# At the top that added some 17,000 buffers on global routes and crowded the
# spine, so those cures are off.
set_signoff_parts -noise_cures 0
