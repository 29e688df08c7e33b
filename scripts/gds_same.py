"""Whether two GDS files hold the same layout: every record equal, apart from the dates
that BGNLIB and BGNSTR carry. Used to show that the DRC draws of one run of a layout stand
for another run's identical layout.

Usage: python3 scripts/gds_same.py A.gds B.gds   (exit 0 when equal, 1 when not)
"""
import hashlib
import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    position = 0
    found = []
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        kind = data[position + 2:position + 4]
        body = b"" if kind in DATED else data[position + 4:position + length]
        found.append((kind, body))
        position += length
    return found


def layout_digest(path):
    """A hash of every record but the dates, so that two equal layouts streamed apart give one
    digest."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        kind = data[position + 2:position + 4]
        digest.update(kind)
        if kind not in DATED:
            digest.update(data[position + 4:position + length])
        position += length
    return digest.hexdigest()


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    first, second = records(sys.argv[1]), records(sys.argv[2])
    same = first == second
    print(f"GDS {'SAME' if same else 'DIFFERENT'}: {len(first)} and {len(second)} records, "
          f"{'equal' if same else 'not equal'} apart from dates")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
