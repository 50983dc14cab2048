# Drops the parasitics of one net, named by -v net=NAME, from a SPEF.
/^\*NAME_MAP/ { in_map = 1 }
in_map && $2 == net { index_name = $1 }
/^\*D_NET/ { in_map = 0; skipping = ($2 == index_name || $2 == net) }
!skipping { print }
skipping && /^\*END/ { skipping = 0 }
