#!/usr/bin/env python3
"""Write the block's metal fill rules for density_fill (FILL_CONFIG): the
platform's rules without TopMetal2, Metal2 and Metal3."""

import argparse
import json
import os
import sys

# TopMetal2 belongs to the chip, so the block draws none. Metal2 and Metal3
# are filled in the GDS by scripts/fill_active.py, closer to the routes than
# density_fill can go.
LEFT_OUT = ["TopMetal2", "Metal2", "Metal3"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="fill.json to write (in the build folder)")
    parser.add_argument("--platform-rules", help="default: $FLOW_HOME/platforms/ihp-sg13g2/fill.json")
    args = parser.parse_args()

    source = args.platform_rules
    if source is None:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            sys.exit("fill_rules: FLOW_HOME is not set")
        source = os.path.join(flow_home, "platforms", "ihp-sg13g2", "fill.json")
    if not os.path.isfile(source):
        sys.exit(f"fill_rules: {source} not found")

    with open(source) as handle:
        rules = json.load(handle)

    # Fail if the platform renames an entry rather than fill it by mistake
    layers = rules.get("layers", {})
    for name in LEFT_OUT:
        if name not in layers:
            sys.exit(f"fill_rules: no {name} entry in {source}")
        del layers[name]
    if not layers:
        sys.exit(f"fill_rules: no layers left from {source}")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump(rules, handle, indent=4)
        handle.write("\n")
    print(f"fill_rules: wrote {args.output} from {source}: {', '.join(layers)}")


if __name__ == "__main__":
    main()
