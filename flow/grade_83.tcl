# FLOW SETTINGS OF THE 83.3 MHZ GRADE
# The settings that differ between speed grades. Each grade's file sets the same
# names; flow/settings.tcl and flow/settings_post_place.tcl hold the rest.

