# ============================================================================
# repair_options.tcl  laypnr repair settings of the top
# ============================================================================

# laypnr's repair buffers nets into and over hardened blocks for sharper
# edges against crosstalk (RSZ-9972), which no limit of the project asks
# for. At the top that took most of the buffers added at global routing, so
# these cures are turned off. The setting is kept in the database.
set_signoff_parts -noise_cures 0
puts "repair options: noise cures off"
