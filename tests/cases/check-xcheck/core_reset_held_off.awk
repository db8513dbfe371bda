# The core's reset synchronizer cut off from rst_n: the clear pins of its
# pulse catcher (meta_n and sync_n) tied high. Both flops then load 1 from the
# first clock edge, the core's reset never asserts, and its registers keep the
# X they start with. Fails when either flop or its pin is gone.
/^ *[A-Za-z0-9_]+ +\\u_rst_core\.(meta_n|sync_n)[$ ]/ { inside = 1 }
inside && sub(/\.RESETN\([^)]*\)/, ".RESETN(1'b1)") { tied++ }
inside && /\);/ { inside = 0 }
{ print }
END { if (tied != 2) { print "core_reset_held_off.awk: tied " tied + 0 " clear pins, planned 2" > "/dev/stderr"; exit 1 } }
