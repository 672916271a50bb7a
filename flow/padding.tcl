# BUFFER PADDING

# Design repair puts its long-wire repeaters (BUFx16f) and slew buffers
# (BUFx12f) on the parallel write-data nets of a channel at one point, and
# legalizing piles them into stacks: up to 109 of them in a box of 4 x 8 um
# in run route-3, where the router's markers gathered. Eight sites of
# padding on each side of these masters spread the stacks (109 to 60 in a
# trial on route-3's placement, largest move 8.8 um). The padding belongs
# to the session, so every stage that legalizes sources this file before
# it does.
set padded_masters {}
foreach size {12f 16f} {
    foreach vt {L R SL} {
        lappend padded_masters BUFx${size}_ASAP7_75t_$vt
    }
}
set_placement_padding -masters $padded_masters -left 8 -right 8

# After route-4 the router's last markers gathered in the channel under the
# lower macro row, at x 140 to 160 um and y 50 to 70 um, on the pins of the
# OAI22x1 cells that select the collector's operand bits there: abutting
# each other, their pins leave the router no second way in. One site on
# each side of them, in a trial from route-4's global placement with this
# stage's repairs, left 217 markers after twelve passes, where route-4 had
# 749.
set_placement_padding -masters [lmap vt {L R SL} {string cat OAI22x1_ASAP7_75t_ $vt}] -left 1 -right 1
