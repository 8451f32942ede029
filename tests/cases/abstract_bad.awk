# ---------------------------------------------------------------------------
# abstract_bad.awk  Abstract with one reserved M7 track obstructed
# ---------------------------------------------------------------------------

# The 100th and 101st M7 strips of the obstruction become one rectangle, which
# covers the reserved track between them.

/^  OBS$/ { obstruction = 1 }
obstruction && /^    LAYER / { m7 = ($2 == "M7") }

obstruction && m7 && $1 == "RECT" {
    strip++
    if (strip == 100) {
        left = $2
        next
    }
    if (strip == 101) {
        sub(/RECT +[^ ]+/, "RECT " left)
    }
}

{ print }
