"""Drop the worst path from the timer's paths, as a report cut short would."""

import json
import sys

with open(sys.argv[1]) as handle:
    paths = json.load(handle)
checks = paths["checks"]
worst = min(range(len(checks)), key=lambda index: checks[index]["slack"])
del checks[worst]
with open(sys.argv[2], "w") as handle:
    json.dump(paths, handle)
