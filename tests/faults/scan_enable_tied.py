# deliberate test bug: the first scan flop of the bank's final netlist has its scan enable
# tied low, so it captures functional data while the chain shifts, and the scan shift
# simulation must fail.
import re
import sys
from pathlib import Path

# The layouts lie under the folder given, build by default.
path = Path(sys.argv[1] if len(sys.argv) > 1 else "build") / "pnr-bank" / "6_final.v"
text = path.read_text()
found = re.search(r"\.SE\([^)]*\)", text)
if not found:
    raise SystemExit("no scan enable pin in the bank's netlist")
path.unlink()
path.write_text(text[:found.start()] + ".SE(1'b0)" + text[found.end():])
