# Scan input of chain 7 position 500 tied low
/\\g_router\[9\]\.u_router\.ent_line_q\[2\]\$_DFFE_PP_ /,/\.SI(/ s/\.SI([^)]*)/.SI(1'b0)/
