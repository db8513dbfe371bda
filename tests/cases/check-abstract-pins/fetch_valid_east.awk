# fetch_valid's pin shape moved 48 nm east in the abstract
$1 == "PIN" && $2 == "fetch_valid" { inside = 1 }
inside && $1 == "RECT" { $2 += 0.048; $4 += 0.048; $0 = "        " $0 }
$1 == "END" && $2 == "fetch_valid" { inside = 0 }
{ print }
