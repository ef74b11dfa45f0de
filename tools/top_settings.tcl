# Top-level settings of the layout tool

# The layout tool buffers nets into and over hardened blocks, and resets,
# against switching neighbours. Sign-off times without crosstalk and sets no
# limit for it, and at the top these cures took over 9,600 buffers on the
# nets over the tiles.
set_signoff_parts -noise_cures 0
