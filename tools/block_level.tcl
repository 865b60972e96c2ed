# Global routing at a level with hardened blocks

# Leave out the crosstalk cures
# After global routing, repair buffers every net into or over a hardened
# block against switching neighbours (RSZ-9972, RSZ-9976), which no limit
# asks for, and the incremental route then overflows. The setting is kept
# in the database for the later stages.
set_signoff_parts -noise_cures 0
