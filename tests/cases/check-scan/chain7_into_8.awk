# The last flop of chain 7 listed as the first of chain 8
BEGIN { FS = OFS = "\t" }
FNR == NR { if ($1 == 7) last = $2; next }
$1 == 7 && $2 == last { clock = $3; flop = $4; next }
$1 == 8 && $2 == 0 { print 8, 0, clock, flop }
$1 == 8 { $2 += 1 }
{ print }
