# scan_en's pin shape moved 96 nm north, to the next M4 track but one
$1 == "PIN" && $2 == "scan_en" { inside = 1 }
inside && $1 == "RECT" { $3 += 0.096; $5 += 0.096; $0 = "        " $0 }
$1 == "END" && $2 == "scan_en" { inside = 0 }
{ print }
