# Bad input for the views check: a copy of a timing model without the arcs of rd_data[0].
/^ *pin *\("rd_data\[0\]"\)/ { in_pin = 1 }
in_pin && /^ *timing *\(/ { skip = 1; depth = 0 }
skip {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth <= 0 && /\}/) skip = 0
    next
}
in_pin && /^ *pin *\(/ && !/rd_data\[0\]/ { in_pin = 0 }
{ print }
