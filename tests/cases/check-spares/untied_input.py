"""Takes the B input of the first spare NAND2 off its tie net, in a copy of
the final DEF."""
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
spare = re.search(r"^\s+- (\S*spare_c\d{3}_nand2_\d+) ", text, re.M).group(1)
pin = f" ( {spare} B )"
if text.count(pin) != 1:
    sys.exit(f"{pin.strip()} is not on exactly one net")
open(copy, "w").write(text.replace(pin, "", 1))
print(f"{spare}/B taken off its net")
