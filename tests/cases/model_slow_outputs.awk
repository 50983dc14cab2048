# Bad input for the model check: a copy of a timing model whose clock-to-output delays are 5% short.
/^ *timing *\(/ { in_timing = 1; group = ""; depth = 0 }
in_timing {
    group = group $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth > 0) next
    in_timing = 0
    count = split(group, lines, "\n")
    edge = group ~ /timing_type : rising_edge;/
    for (i = 1; i < count; i++) {
        line = lines[i]
        if (line ~ /^ *cell_(rise|fall) *\(/) table = 1
        else if (line ~ /^ *\}/ || line ~ /_transition *\(/) table = 0
        else if (edge && table && match(line, /"[^"]*"/)) {
            split(substr(line, RSTART + 1, RLENGTH - 2), values, ",")
            numbers = ""
            for (j = 1; j in values; j++) numbers = numbers (j > 1 ? "," : "") sprintf("%.5f", values[j] * 0.95)
            line = substr(line, 1, RSTART) numbers substr(line, RSTART + RLENGTH - 1)
        }
        print line
    }
    next
}
{ print }
