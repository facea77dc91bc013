# ==============================================================================
# fill_rules.py -- the flow's metal fill rules with some layers left out
# ==============================================================================

# Writes a copy of the platform's fill rules (the flow's FILL_CONFIG) at run
# time without the layers named, for layers that the block fills by its own
# script instead. Nothing of the platform is committed.

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rules", required=True, help="the platform's fill rules")
parser.add_argument("--out", required=True)
parser.add_argument("--drop", action="append", default=[], metavar="LAYER")
args = parser.parse_args()

with open(args.rules) as file:
    rules = json.load(file)
layers = rules.get("layers")
if not isinstance(layers, dict) or not layers:
    sys.exit(f"fill_rules: {args.rules} has no layers")
missing = [name for name in args.drop if name not in layers]
if missing:
    sys.exit(f"fill_rules: {args.rules} has no layer {', '.join(missing)}")
for name in args.drop:
    del layers[name]
with open(args.out, "w") as file:
    json.dump(rules, file, indent=2)
    file.write("\n")
print(f"fill_rules: {args.out} fills {', '.join(layers)}")
