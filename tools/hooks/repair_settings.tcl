# ==========================================================================
# repair_settings.tcl
# laypnr's repair settings, kept in the database
# ==========================================================================

# The repair also buffers nets into or over hardened blocks and SRAMs, and
# nets ahead of reset pins, against crosstalk (RSZ-9970, RSZ-9972). No limit
# of the specification asks for it and sign-off times no crosstalk, so the
# cures are turned off. The setting is kept in the database for the later
# stages.
set_signoff_parts -noise_cures 0
