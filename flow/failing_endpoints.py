"""Groups the failing setup endpoints of a stage by unit and start register."""
import argparse
import re
import sys


def register(pin):
    """The register or port that a pin belongs to, without bit or pin."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def unit(pin):
    """The instance path of the module that holds a pin's cell."""
    name = register(pin)
    return name.rsplit(".", 1)[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    groups = {}
    for path in args.tables:
        rows = 0
        with open(path) as table:
            for line in table:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"FAIL  failing endpoints: unparsed line in {path}: {line.strip()}")
                slack, start, end = float(fields[0]), fields[1], fields[2]
                key = (unit(end), register(start))
                worst, count = groups.get(key, (slack, 0))
                groups[key] = (min(worst, slack), count + 1)
                rows += 1
        print(f"{path}: {rows} endpoints")

    print(f"{'unit of the endpoint':40} {'start register or port':52} {'worst ps':>9} {'endpoints':>9}")
    for (end_unit, start), (worst, count) in sorted(groups.items(), key=lambda item: item[1][0]):
        print(f"{end_unit:40} {start:52} {worst:9.1f} {count:9d}")


if __name__ == "__main__":
    main()
