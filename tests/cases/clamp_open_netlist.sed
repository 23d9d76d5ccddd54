# gate 99 of slice 3's clamp, its res_valid, has its enable tied high
/\\u_clamp3\.g_gate\[99\]\.u_and /,/;/s/\.B([^)]*)/.B(1'b1)/
