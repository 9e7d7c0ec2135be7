#!/usr/bin/env python3
"""Deliberate test bugs in release 1.1's patched RTL copy, which the patched bench must refuse."""
import sys

SOURCE = "build/eco/src/rtl/"

BREAKS = {
    "no_saturation": ("afu_capture.v", "end else if (skip & (skip_count != 8'd255))",
                      "end else if (skip)"),
    "no_clear": ("afu_capture.v", "      skip_count <= 8'd0;\n      skipped    <= skip_count;",
                 "      skipped    <= skip_count;"),
    "capture_state": ("afu_capture.v", "wire skip = sop & ~new_pulse & ~extra_count;",
                      "wire skip = sop & (state != CAPTURE) & ~extra_count;"),
    "decode": ("afu_regs.v", "ADDR_SKIPPED      = 8'h1C", "ADDR_SKIPPED      = 8'h3C"),
}

name = sys.argv[1]
if name not in BREAKS:
    sys.exit(f"eco_break: no break named {name}")
file, old, new = BREAKS[name]
path = SOURCE + file
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"eco_break: {path} does not hold the text of {name} once")
open(path, "w").write(text.replace(old, new))
print(f"eco_break: {name} planted in {path}")
