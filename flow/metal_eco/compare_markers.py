# ----------------------------------------------------------------------------
# compare_markers.py : router check markers against the start's
# ----------------------------------------------------------------------------
import re
import sys
from collections import Counter

start_path, trial_path = sys.argv[1:3]


# Markers by type, layer and box
def markers(path):
    found = Counter()
    kind = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            kind = text.split(":", 1)[1].strip()
        elif text.startswith("srcs:") and kind:
            continue
        elif text.startswith("bbox") and kind:
            match = re.match(r"bbox = (\(.*?\) - \(.*?\)) on Layer (\S+)", text)
            if not match:
                raise SystemExit(f"{path}:{number}: cannot read '{text}'")
            found[(kind, match.group(2), match.group(1))] += 1
            kind = None
        else:
            raise SystemExit(f"{path}:{number}: cannot read '{text}'")
    return found


start = markers(start_path)
trial = markers(trial_path)
new = trial - start
print(f"markers: start {sum(start.values())}, trial {sum(trial.values())}, not in the start: {sum(new.values())}")
for (kind, layer, box), count in sorted(new.items()):
    print(f"  {kind} on {layer} at {box} ({count})")
print("COMPARE MARKERS FAIL" if new else "COMPARE MARKERS PASS")
sys.exit(1 if new else 0)
