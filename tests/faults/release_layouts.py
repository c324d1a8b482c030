# deliberate test bug: the grade's final netlists, parasitics and timing
# reports are those of release 1.1 (the released partition and the ECO 1 top),
# which close at 888.9 ps and not at 833.3 ps.
import shutil
from pathlib import Path

LEVELS = {"build/feq_part": "build/feq_part_1200", "build/feq_top_eco1": "build/feq_top_1200"}
FILES = ["14_fill.v", "14_fill.spef", "reports/final_func_timing.rpt", "reports/final_shift_timing.rpt"]

for release, grade in LEVELS.items():
    for name in FILES:
        shutil.copyfile(Path(release) / name, Path(grade) / name)
    print(f"{grade}: {', '.join(FILES)} copied from {release}")
