# deliberate test bug: the partition's parasitics declare a capacitance unit ten
# times too large, as from an extractor writing another unit than its values.
import sys
from pathlib import Path

spef = Path(sys.argv[1] if len(sys.argv) > 1 else "build/feq_part/14_fill.spef")
text = spef.read_text()
if text.count("\n*C_UNIT 1 PF\n") != 1:
    raise SystemExit(f"{spef}: no single *C_UNIT 1 PF line")
spef.write_text(text.replace("\n*C_UNIT 1 PF\n", "\n*C_UNIT 10 PF\n"))
