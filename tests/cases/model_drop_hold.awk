# Bad input for the model check: a copy of a timing model without the hold arc of est_valid.
/^ *pin *\(/ { pin = $0 }
!depth && /^ *timing *\(/ { group = ""; depth = 0; open = 1 }
open {
    group = group $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth > 0) next
    open = 0
    if (!(pin ~ /"est_valid"/ && group ~ /timing_type : hold_rising;/)) printf "%s", group
    next
}
{ print }
