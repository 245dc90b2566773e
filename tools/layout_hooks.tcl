# The repair steps also buffer nets that run into or over the partitions and SRAMs against
# crosstalk, which no limit of the specification asks for. At the top that came to 16,271
# buffers on the global routes (1,487 um2, release run of 81564c6), so those cures are off.
set_signoff_parts -noise_cures 0
