# Global route settings
set ::env(SLEW_MARGIN) $::env(FIE_GRT_SLEW_MARGIN)
puts "Global route: slew repaired with a margin of $::env(SLEW_MARGIN) %"
