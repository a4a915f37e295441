# Pin access of the detailed routes: every via onto an M1 pin lies inside the pin. The kit's VIA12 has an M1 pad of
# 18 by 22 nm. At the end of a pin or 1 nm off its edge, the pad's 22 nm side stands 18 to 24 nm from the next pin,
# under the 25 nm that the design rule manual keeps between an edge of 36 nm or less and the side of another shape
# (M1.S.2, tip to side). The flow's stock gcd block has 88 such gaps on M1 with the router's defaults and 1 with
# this setting (run D1). Sourced by the detailed routing and ECO stages.
set via_in_pin_arguments {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}

# access points for the legalized placement, with vias inside the pins
proc pin_access_inside_pins {} {
    pin_access {*}$::via_in_pin_arguments
}
