s/^\( *assign clear_mark = core_in_reset & ~req_level\) & ~|clear_hold;/\1;/
