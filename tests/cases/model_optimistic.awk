# ---------------------------------------------------------------------------
# model_optimistic.awk  Timing model with one arc 2 ps early
# ---------------------------------------------------------------------------

# Lowers the first cell_rise value, at the lightest load of the table, of the
# output pin given as awk -v pin=NAME. A pin without that table exits with 1,
# so that the case cannot pass on an unchanged model.

index($0, "pin(\"" pin "\")") { inside = 1 }

inside && /cell_rise\(/ { table = 1 }

table && /values\("/ {
    start = index($0, "values(\"") + length("values(\"")
    rest = substr($0, start)
    comma = index(rest, ",")
    $0 = substr($0, 1, start - 1) sprintf("%.5f", substr(rest, 1, comma - 1) - 2) substr(rest, comma)
    inside = 0
    table = 0
    edited = 1
}

{ print }

END {
    if (!edited) {
        print "model_optimistic.awk: no cell_rise table for pin " pin > "/dev/stderr"
        exit 1
    }
}
