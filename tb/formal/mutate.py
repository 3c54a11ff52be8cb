#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py : one-line edits of a frozen RTL file for the proofs
# ----------------------------------------------------------------------------

import argparse
import sys

# The frame rule with its two helpers. A retune that has just become pending
# comes with dwell_first or starting, so the run restarts, and while a pending
# sample is on its way the run is at most one frame long.
FRAME_RULE = """
  always_comb begin
    frame_rule: assert (!(frame_in_scan && frame_full && %s));
    fresh_pending: assert (!(retune_pending && !s_pending) || dwell_first || starting);
    short_run: assert (!(s_pending && !dwell_first) || run <= {4'd0, s_branch} + 10'd1);
  end

endmodule"""

# The frozen text, the edit and the module's new name of each case
EDITS = {
    "frame_rule": ("rtl/scheduler.sv", "\nendmodule", FRAME_RULE % "frame_pending", "scheduler"),
    "frame_rule_bad": ("rtl/scheduler.sv", "\nendmodule", FRAME_RULE % "!frame_pending", "scheduler"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=sorted(EDITS))
    parser.add_argument("output")
    args = parser.parse_args()

    path, old, new, module = EDITS[args.edit]
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        sys.exit(f"mutate.py: the text of '{args.edit}' occurs {text.count(old)} times in {path}, not once")
    text = text.replace(old, new)

    original = path.split("/")[-1].removesuffix(".sv")
    if module != original:
        text = text.replace(f"module {original} (", f"module {module} (", 1)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
