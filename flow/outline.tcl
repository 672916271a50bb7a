# OUTLINE

# Set at the first synthesis so that the synthesized and scan-replaced
# cells (about 6,000 um2) and the macros (24,898 um2) fill 46% of the
# L-shaped core, keeping a 1.6:1 box and a notch of 30% of it. All in um.
set die_width 394.8
set die_height 246.7
set notch_width 293.0
set notch_height 99.7
set margin 1.08                     ;# core inset, four rows and twenty sites
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set band_width 0.2                  ;# keep-out band along the notch edges (flow/floorplan.tcl)

# MACRO FIELD

# Four pair columns across the width, two rows from y = 34 to 131.6, both
# rows on the M4 track grid of the macro pins.
#
# Across the width every pin edge keeps 13 or 15 nm to the nearest M3 track
# outside its macro (doc/plan.rst, Floorplan: Pin edges and the M3 tracks).
# The M3 tracks run at 0.009 + 0.036 n um. A channel of 25.012 um (28 nm
# over a whole number of pitches) makes a pair column 91.512 um, a whole
# number of pitches, so every pair column meets the tracks alike; the field
# starts at 14.372 um, 4 nm west of centred, which puts the MY macros' pin
# edges 15 nm west of a track and the R0 macros' 13 nm east of one.
set macro_width 33.25
set macro_height 46.8
set channel 25.012
set pair_width [expr {2 * $macro_width + $channel}]
set field_x 14.372
set row_y {33.984 84.816}
set halo 2.0

# Lane L of the operands sits under x = field_x + L * lane_width.
set lane_width [expr {4 * $pair_width / 16}]
