# The spare map without its first spare flop
BEGIN { FS = "\t" }
$5 == "flop" && !dropped { dropped = 1; next }
{ print }
END { if (!dropped) { print "no spare flop in the map" > "/dev/stderr"; exit 1 } }
