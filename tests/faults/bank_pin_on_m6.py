# deliberate test bug: the first M5 pin of the routed bank moves to M6, above the bank's
# highest layer, so the layout target check must report the layer.
import sys
from pathlib import Path

# The layouts lie under the folder given, build by default.
path = Path(sys.argv[1] if len(sys.argv) > 1 else "build") / "pnr-bank" / "6_final.def"
text = path.read_text()
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
at = text.index("+ LAYER M5 ", start, end)
path.unlink()
path.write_text(text[:at] + "+ LAYER M6 " + text[at + len("+ LAYER M5 "):])
