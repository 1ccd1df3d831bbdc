# =============================================================================
# lef_supply_pin_twice.awk -- LEF view with a doubled and a missing pin
# =============================================================================

# The first shape of vccd1 is written twice, and the first shape of vssd1 is
# left out. Every other line is copied unchanged.

/^  PIN / {
    pin = $2
    shapes = 0
}

pin != "" && /^ *RECT / {
    shapes++
    if (pin == "vccd1" && shapes == 1) {
        print
    }
    if (pin == "vssd1" && shapes == 1) {
        next
    }
}

/^  END / {
    pin = ""
}

{
    print
}
