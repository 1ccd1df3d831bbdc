# =============================================================================
# views_slow_tvalid.awk -- Liberty view with a slow output arc
# =============================================================================

# Every delay of m_axis_out_tvalid is made 0.1 ns longer. Transitions and
# every other pin are copied unchanged.

/^    pin\(/ {
    in_pin = ($0 ~ /pin\("m_axis_out_tvalid"\)/)
}

in_pin && /cell_(rise|fall)\(/ {
    in_delay = 1
}

in_pin && in_delay && /"/ {
    start = index($0, "\"")
    stop = length($0) - index(reverse($0), "\"") + 1
    count = split(substr($0, start + 1, stop - start - 1), numbers, ",")
    text = ""
    for (i = 1; i <= count; i++) {
        text = text (i > 1 ? "," : "") sprintf("%.5f", numbers[i] + 0.1)
    }
    $0 = substr($0, 1, start) text substr($0, stop)
}

in_delay && /\);/ {
    in_delay = 0
}

{
    print
}

function reverse(string,    result, i) {
    result = ""
    for (i = length(string); i > 0; i--) {
        result = result substr(string, i, 1)
    }
    return result
}
