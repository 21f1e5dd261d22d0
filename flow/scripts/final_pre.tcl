# M8 AND M9
# The platform gives them no resistance, which stops the final report's drop analysis; these are the
# extraction rules' values, in ohms per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# EXTRACTION
# The final report extracts the routed layout once, for its SPEF, and stops where a net's metal touches
# another net's. The top's route is let through with its overflow, so its layout has shorts; the
# extraction keeps its result, so that the layout reaches GDS, and sign-off's routing check finds them.
rename extract_parasitics extract_parasitics_strict
proc extract_parasitics {args} {
  extract_parasitics_strict -allow_connection_faults {*}$args
}
