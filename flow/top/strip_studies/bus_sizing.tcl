# The word bus crosses each unpacker in hops of about 600 um, which the
# cells that synthesis chose drive too slowly, so they are sized up before
# the estimate. New buffers would join no region and be legalized far from
# their nets in the full strip, so buffering is left to the later stages.
repair_timing -setup -sequence size,swap
