# Used-spare list with one more row, a spare that the map does not hold
{ print }
END { print "spare_c999_nand2_0\tNAND2x1_ASAP7_75t_L\tc999\tgrid\tnot in the map" }
