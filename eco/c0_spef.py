import argparse
import re
import sys


# ROUTED PARASITICS OF THE NETS THAT THE PATCH LEFT ALONE
# A net whose pins the patch changed keeps the routed wire of B0 in the SPEF, which no longer reaches
# its new pins, so the layout estimates those nets and reads this copy for the rest.
def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = 0
    kept = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as target:
        in_name_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_name_map = True
            elif in_name_map and line.startswith("*") and not re.match(r"^\*\d+ ", line):
                in_name_map = False
            if in_name_map:
                match = re.match(r"^\*(\d+) (\S+)", line)
                if match:
                    names[f"*{match.group(1)}"] = plain(match.group(2))
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = plain(names.get(net, net)) in touched
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped == 0:
        sys.exit(f"c0-spef: no net of {args.touched} found in {args.spef}")
    print(f"c0-spef: {kept} nets kept, {dropped} nets that the patch changed left to the estimate")


if __name__ == "__main__":
    main()
